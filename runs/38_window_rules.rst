Run 38: the window rules and the state timing at the ports (documents)
======================================================================

No RTL, constraint, setting, testbench or layout changed. The interface specification
promised more for a late vector than the window rules can give, did not say when a source
may offer a vector, and left eight outcomes open. We ran the cases on the RTL before
writing them down, and this record holds those runs. The documents now state the rules.

What was run
------------

A probe testbench, not committed, drove the 1.3 RTL (T = 7) at 813.8 ps with a 4.0 ns
register clock in the simulator, and read the input stage's end-of-vector decision (stored
or discarded), the underrun events, the sequencer's idle state and the lanes' live
pipeline. The coefficients were not loaded, since no sample value was judged. Cycles below
count from L, the cycle of the first tf_last after the enable, and window v is L+60v-31 to
L+60v+24. The cases marked lp were run again on the low-power RTL with the same results.

Late vectors
------------

Vectors 1 to 3 start o cycles after their windows open (o = 0, 12 and 24), vector 4 starts
in cycle L+233+d so that its tf_last comes d cycles after window 4 closes, and every later
vector starts o cycles after its own window opens or at once after the one before,
whichever is later. Outcome for vectors 4 to 10:

.. list-table::
   :header-rows: 1

   * - d (cycles after the window closes)
     - Lost
     - Stored one window late
   * - 1, 28 (lp 28)
     - 4
     - none
   * - 29, 30, 40, 56 (lp 29, 56)
     - 4, 5
     - none
   * - 57, 58, 59 (lp 57)
     - 4, 5, 6
     - none
   * - 60, 61, 85, 86 (lp 60)
     - 4
     - 5 to 10
   * - 89, 90, 115, 116
     - 4, 5
     - 6 to 10
   * - 119, 120
     - 4, 5, 6
     - 7 to 10

At d = 57, vector 4 runs L+290 to L+321 inside window 5 and is discarded, vector 5 runs
L+322 to L+353 (window 5 underruns at its close, counted in L+325) and is discarded in
window 6, vector 6 ends in L+385, one cycle after window 6, and vector 7 is stored in window
7. The old sentence ("a later vector ... costs at most two vectors") held up to d = 56 only.

Early offers
------------

The source raises tf_valid for vector v in cycle L+60v-31-a, a cycles before its window
opens, holds it until the beats are taken, and skips vector 8.

.. list-table::
   :header-rows: 1

   * - Lead a (cycles)
     - After the skipped vector 8 (vectors 9 to 28)
   * - 0, 1, 4 (lp 4)
     - vector 9 discarded, vectors 10 to 28 stored in their own windows
   * - 5, 20, 22, 35 (lp 5, 22, 35)
     - none stored: each vector is taken into the window before its own, is in progress
       when that window closes and is discarded in its own, and every window underruns
   * - 36, 50, 60 (lp 36)
     - every vector stored one window early, vector 9 in window 8

At a = 22, vector 9 is offered in L+487 into the empty window 8, ends in L+518 inside window
9 and is discarded, and so on for the 20 windows that followed.

A bare limit of L+60v-35 on every offer would make a source at full load non-compliant,
although its early offers are harmless while no vector is skipped: behind a stored vector
tf_ready stays low until the next window opens. The testbench's own source is such a
source. By the case generator's model, the twelve runs offer 1,484, 1,492 and 1,500 vectors
before L+60v-35 at T = 5, 6 and 7, each behind a vector after whose tf_last tf_ready was low
(a throwaway script over the model's rows, which takes the offer behind a session's first
vector as allowed; with its condition inverted it flagged every other early offer). The obligation therefore allows an early offer behind such a
vector. Two more probe runs, at full load with vector 8 skipped:

.. list-table::
   :header-rows: 1

   * - Source
     - After the skipped vector 8
   * - every vector at once after the one before
     - vector 9 stored in window 8 and every later vector one window early
   * - the same, but behind a vector with tf_ready high after its tf_last, or a skipped one,
       no offer before L+60v-35 (the obligation as written)
     - vector 9 discarded, vectors 10 to 20 stored in their own windows

State timing
------------

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Result
   * - tf_ready after ENABLE is set in idle
     - eight register clock phases from 0 to 3.9 ns (lp one)
     - rises in c5 every time; c6 needs the synchronizer to take ENABLE an edge late, which
       a zero-delay simulation does not show
   * - stop by a write of 0 to ENABLE while running
     - 801 writes at register edges spread over every hop phase
     - idle in S+1 after the last sample's cycle S (775), S+2 (13) and S+3 (13) where the
       enable fell in the first two loop cycles of a hop and that hop was dropped
   * - register reset while running, OFFSET_BINARY at 1
     - 66 resets over one hop
     - idle in S+1, dac_data 0 from S+3 (the interface now allows S+18)
   * - stop from the start state, no vector sent
     - nine writes of 0 to ENABLE (lp one)
     - idle in F+15, F being the cycle in which tf_ready falls
   * - coefficient write after a stop
     - raised 0 to 100 ns after the write of 0 to ENABLE, in steps of 4 ns
     - refused while the core was not idle when it took the request, served once it was,
       including four requests raised while STATUS.CORE_IDLE still read 0
   * - local read of CONFIG held through a register reset
     - reg_req raised with reg_rst_n low, held for five register cycles and after
     - reg_ack in the second register cycle after the register side left reset, data 7

Read in the RTL, not simulated: a core access is refused at once by the register side while
it sees the core in reset, or for a coefficient address while ENABLE is 1, and the
acknowledge is then registered at the end of the request's first cycle, as for a local
access; a lane registers its saturation flag at the edge that loads the clamped sample into
its DAC output register, so the counters and the EVENTS flags take a saturation in the cycle
in which that sample is on dac_data.

What changed in the documents
-----------------------------

The interface specification bounds the late-vector promise and says what a later vector
can cost, obliges the source not to offer a vector early unless the one before it was taken
with tf_ready falling after its tf_last,
defines c1, c2, ... once for every register write, and gives tf_ready's rise after ENABLE,
the acknowledge cycle of an access refused at once, a request held through a register
reset, the cycle of a saturation event and the coefficient access that meets a stopping
core. The specification's Core states give the return to idle after a stop in port terms,
from which the interface takes F+16 and the zero 18 cycles after the last sample (19
before). The design review's row 10 and the specification's summary of the window rules
now point to the interface instead of repeating a figure.

Sign-off of the unchanged design
--------------------------------

A clean clone of 7c2a11c, the head before these documents, ran ``make signoff THREADS=8``
with an empty build folder and HOME on a new machine, in 105.3 minutes, exit 0:

::

   SIGNOFF PASS sfb: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS sfb_1536: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfb_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfb_lp: 30 passed; not applicable: frozen, antenna, levels, faults

Every rebuild check passed against the release hashes, and no tracked file changed in the
clone. The commits of this record change documents and the untested rows of tb/pending only.

Not run
-------

CI and the testbench are unchanged and give the results of run 37. The testbench was read
against every new statement. It checks several of them only within a looser bound or not at
all, and tb/pending lists them under late_vector_bound, source_obligation,
coefficient_after_stop, ready_after_enable, request_at_reset_exit and drain_zero, with
refusal_timing, status_lag, output_start_stop and events_clearing_cycle brought up to date.
One of them runs the other way: after the aimed stops of enable_disable, the testbench holds
CORE_IDLE to the specification's earlier bound of 16 cycles after the hop's end, about the
fifth cycle after the last sample, and would fail a core idle in the 6th to 16th cycle, which
the specification now allows.
