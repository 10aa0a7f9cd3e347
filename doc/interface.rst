Tweed-SFB interface
===================

This page specifies what is seen at the ports and registers of Tweed-SFB, fully enough to verify the block from. The arithmetic and the internal schedule are in the specification (doc/specification.rst). A cycle means a core_clk cycle unless a register-clock cycle is named, and "in cycle N" means that the signal is sampled at the rising edge that ends cycle N. Where a register changes at a reg_clk edge E, c1, c2, ... are the core cycles that end at the first, second, ... core_clk edge after E.

Ports
-----

=============  =====  =====  ======  ==========  ==========================================================
Port           Dir    Width  Edge    Clock       Function
=============  =====  =====  ======  ==========  ==========================================================
core_clk       in     1      east                core clock, 1.2288 GHz
core_rst_n     in     1      east    async       core reset, active low
tf_valid       in     1      west    core_clk    a beat is offered
tf_ready       out    1      west    core_clk    the block takes the beat
tf_last        in     1      west    core_clk    the beat ends a vector
tf_data        in     128    west    core_clk    eight samples, sample 8b+j of beat b in bits 16j+15:16j
dac_data       out    56     east    core_clk    four samples, lane l in bits 14l+13:14l
reg_clk        in     1      north               register clock, 250 MHz
reg_rst_n      in     1      north   async       register reset, active low
reg_req        in     1      north   reg_clk     access request
reg_write      in     1      north   reg_clk     1 for a write
reg_addr       in     12     north   reg_clk     word address
reg_wdata      in     32     north   reg_clk     write data
reg_ack        out    1      north   reg_clk     access done
reg_rdata      out    32     north   reg_clk     read data, valid while reg_ack is high
scan_en        in     1      south   shift       scan shift enable, low in functional use
scan_in        in     16     south   shift       chain inputs
scan_out       out    16     south   shift       chain outputs
=============  =====  =====  ======  ==========  ==========================================================

Each reset must be held low for at least four cycles of its own clock. A core reset must also last at least four reg_clk cycles to be seen by the register side. A reset of one domain leaves the other domain's clock and state alone.

Transform input
---------------

A beat is transferred in every cycle in which tf_valid and tf_ready are both high. A vector is a sequence of beats that ends with the beat that carries tf_last. A well-formed vector has exactly 32 beats, and its sample k is sample k mod 8 of beat k div 8. tf_ready never depends on tf_valid in the same cycle.

After an enable, or after a core reset that ends while ENABLE is set, the core is in the start state and tf_ready is high until the first vector's tf_last is transferred, in cycle L. After an enable from idle, tf_ready rises in cycle c5 or c6 after the edge at which ENABLE is set. tf_ready is low in cycles L+1 to L+28. From then on the block runs one window per hop. The window for vector v (v = 1, 2, ...) opens in cycle L + 60v - 31 and closes after cycle L + 60v + 24, and tf_ready is high in the window until that vector's tf_last is transferred. Output sample 4c + l of hop h appears in lane l of dac_data in cycle L + 41 + 60h + c. Hop h uses vectors h down to h - T + 1.

Example: with the first tf_last in cycle 100, tf_ready is low in cycles 101 to 128, the window for vector 1 is cycles 129 to 184, and the first output sample of hop 0 appears in cycle 141.

Late, missing and misframed vectors:

=====================================================  ==============================================================================
Case                                                   Outcome
=====================================================  ==============================================================================
All 32 beats inside the window, tf_last on the 32nd    The vector is stored and valid, and is used by hops v to v+T-1. tf_ready is
                                                       low from the cycle after its tf_last until the next window opens.
Window closes with a vector in progress                Underrun: the underrun count increments and the window's slot reads as zeros
                                                       for all T hops. tf_ready stays high until the vector's tf_last, and its
                                                       remaining beats are accepted and discarded. If that tf_last comes inside the
                                                       next window, tf_ready stays high so that the next vector can still be stored
                                                       in it.
Window closes with no vector in progress and no        Underrun as above, and the backlog increments: the block owes the source one
vector ended inside it                                 vector, which has not started yet. While the backlog is not zero, tf_ready is
                                                       high and the next vector to end is discarded and decrements the backlog. The
                                                       backlog saturates at 15.
Window closes after only a discarded vector ended      Underrun, with no change to the backlog. This keeps a source that skipped a
inside it                                              vector from being locked out.
tf_last on a beat other than the 32nd, or 32 beats     Framing error: the framing count increments once for the vector, and the
without tf_last                                        vector is invalid. The vector ends at its tf_last, so an early tf_last ends
                                                       it and nothing after it is discarded. Beats after the 32nd are accepted and
                                                       dropped. A misframed vector that lies inside its window still fills the
                                                       window (its slot reads as zeros), so the next vector is not discarded.
First vector after enable misframed                    Counted and invalid as above; its tf_last still sets L.
Vector offered outside a window                        Not taken: tf_ready is low, unless a vector is in progress or the backlog is
                                                       not zero.
=====================================================  ==============================================================================

A vector is stored only if all its beats lie inside its window, and it is then vector v of that window. A vector that starts while the backlog is not zero is discarded and decrements the backlog at its tf_last, whatever its length. The hop phase never moves while the block is enabled. A vector that ends up to 28 cycles after its window closes costs that one vector if the next one follows it at once. A vector that ends 29 to 56 cycles after its window closes, a skipped vector or a vector without tf_last costs at most two vectors, and the next compliant vector is stored in its own window. A vector that ends later can cost more, and a source that then stays a vector behind has each later vector stored in the window after its own until it drops one.

The framing count covers every vector, discarded ones too. A vector that is both late and misframed counts once in each. A framing error is counted when it is known: at an early tf_last, or at the 32nd beat without tf_last. An underrun is counted at its window's close. Each count is updated within two cycles of its event.

DAC output
----------

dac_data changes only at core_clk edges and is never stalled. Lane l carries sample 4c + l in bits 14l+13 to 14l. It carries zero in idle, in the start state, and in every cycle that carries no sample of a running hop. During a core reset (as given below) dac_data is 0.

The core's copy of OUTPUT.OFFSET_BINARY selects the format of every lane:

==============  ==========================================  ======  ======  ======  ===========
OFFSET_BINARY   Lane value                                  -8192   0       8191    core reset
==============  ==========================================  ======  ======  ======  ===========
0               14-bit two's complement                     8192    0       8191    0
1               two's complement with bit 13 inverted       0       8192    16383   0
==============  ==========================================  ======  ======  ======  ===========

The table gives the lane's bits read as an unsigned number. The zero that dac_data carries while no hop runs follows the format too, so it leaves as 8192 in each lane with OFFSET_BINARY at 1. Saturation and its count do not depend on the format. A core reset clears the core's copy, so dac_data is 0 in reset in both formats, which an offset-binary DAC reads as full scale negative. The copy follows OUTPUT only while the core is idle, and holds its value through start, running and stopping, so a hop and its drain leave in one format.

Register port
-------------

An access is transferred in the reg_clk cycle in which reg_req and reg_ack are both high. The requester raises reg_req with reg_write, reg_addr and reg_wdata, and holds all four until that cycle. reg_ack is high for exactly one cycle for each access. reg_rdata carries the read data in that cycle and is zero in every other cycle and for writes. A new access may be requested in the cycle after the transfer. A local access is transferred in the second cycle of reg_req. A local write takes effect, and a local read samples its register, at the edge that ends the first cycle of reg_req. A core access is transferred at most 16 reg_clk cycles after reg_req rises, including the time for the previous core access's handshake to return to idle. A refused access is acknowledged with no effect, returns zero and sets STATUS.REFUSED. A core access made while STATUS.CORE_RESET is set, and a coefficient access made while ENABLE is 1, are refused at once: they are acknowledged in the second cycle of reg_req, as a local access.

During a register reset the requester may lower reg_req. A request that is still high when the register side leaves reset is taken as a new request, and its first cycle is the first cycle out of reset.

Registers
---------

Addresses are 32-bit word addresses. Bits that a register does not list read 0 and ignore writes. Reads of an address not listed return zero and writes to it are ignored. Writes to the read-only registers (CONFIG, REVISION, the counters, EVENTS and their read-and-clear addresses) are ignored too. All of these are local accesses, never refused.

======  ==================  =======  =======  ==================================================================
Addr    Name                Access   Reset    Fields
======  ==================  =======  =======  ==================================================================
0x000   CONTROL             RW       0        bit 0 ENABLE
0x001   SHIFT               RW       0        bits 2:0 SHIFT, the arithmetic right shift s. A write while
                                              ENABLE is 1 is refused.
0x002   STATUS              R/W1C    see      bit 0 REFUSED (sticky; writing 1 clears it), bit 1 CORE_IDLE,
                                              bit 2 CORE_RESET
0x003   CONFIG              R        T        bits 3:0 TAPS, the value of T
0x004   OUTPUT              RW       0        bit 0 OFFSET_BINARY, the format of dac_data. A write while
                                              ENABLE is 1 or STATUS.CORE_IDLE is 0 is refused.
0x005   REVISION            R        1        bits 3:0 the release's register revision: 1 from release 1.3,
                                              with EVENTS. The address is unlisted before 1.3 and reads 0.
0x010   SATURATIONS_0       R core   0        bits 15:0 saturation count of lane 0
0x011   SATURATIONS_1       R core   0        lane 1
0x012   SATURATIONS_2       R core   0        lane 2
0x013   SATURATIONS_3       R core   0        lane 3
0x014   UNDERRUNS           R core   0        bits 15:0 underrun count
0x015   FRAMING_ERRORS      R core   0        bits 15:0 framing error count
0x016   EVENTS              R core   0        bit 0 SATURATED (a saturation in any lane), bit 1 UNDERRUN, bit 2
                                              FRAMING_ERROR. Sticky flags, from release 1.3.
0x018   as 0x010 to 0x015,  R core            reading returns the count and clears it in the same core cycle,
 to     read and clear                        so no event is lost between the read and the clear
0x01D
0x01E   EVENTS, read and    R core            reading returns the flags and clears them in the same core cycle,
        clear                                 from release 1.3
0x800   COEFFICIENT i       RW core           i = address - 0x800, for i < 240T: coefficient g[i]; bits 11:0 on a
 + i                        idle              write, sign-extended to 32 bits on a read
======  ==================  =======  =======  ==================================================================

"R core" and "RW core" registers are core accesses: they cross into core_clk through the four-phase handshake. Counter reads are served whenever the core is out of reset, running or not. Coefficient accesses are served only while the core is idle and sees ENABLE at 0, so software clears ENABLE and waits for STATUS.CORE_IDLE before loading coefficients. The core takes the write flag, address and data of a request in the cycle in which it first sees the request, so a register reset that drops the request later cannot change what is written. Addresses 0x800 + i with i >= 240T are unlisted. All counts are 16 bits and stop at 65,535. A saturation is an event of the cycle in which its clamped sample is on dac_data. The counts reset to zero with the core and are not touched by a register reset. The coefficients are kept in SRAM and survive both resets and every enable. Their content after power-up is unknown until they are written.

Each EVENTS flag is set in the core cycle of the event that steps its count, also when that count has stopped at 65,535, and stays set until it is cleared. SATURATED is set by a saturation in any of the four lanes. A read at 0x01E returns the flags and clears them in the core cycle in which it samples them. An event in that cycle keeps its flag, as a count restarts at one. The counts' read-and-clear addresses leave the flags alone, and 0x01E leaves the counts alone. The flags reset to zero with the core and are not touched by a register reset. EVENTS and its read-and-clear address are served and refused exactly as the counts are. Addresses 0x017 and 0x01F stay unlisted and read 0. Software reads REVISION first: 0 means a release before 1.3, without EVENTS. CONFIG still reads T alone in every release.

REFUSED resets to 0. CORE_IDLE is the core's idle state and CORE_RESET the core_rst_n pin, each seen through a two-flop synchronizer in reg_clk, so they follow the core by two to three reg_clk cycles and read 1 while the core is idle or in reset.

Where requests meet
-------------------

=============================================================  =============================================================================
Case                                                           Outcome
=============================================================  =============================================================================
Coefficient access while ENABLE is 1                           Refused at once.
Coefficient access while ENABLE is 0 and the core is running,  Refused. STATUS.CORE_IDLE lags the core, so an access made while CORE_IDLE
starting or stopping when it takes the request                 still reads 0 is served if the core has become idle by the time it takes the
                                                               request.
Coefficient access while ENABLE is 0 and the core is idle      Served. A write replaces one coefficient; the other coefficients of the
                                                               word are unchanged.
Counter read or read-and-clear while running                   Served, with the count at the core cycle in which the request is taken.
Counter event in the same cycle as a read-and-clear            The event is kept: the count reads the old value and restarts at one.
Event in the same cycle as an EVENTS read-and-clear (0x01E)    The flag is kept: the read returns the flags before the event, and the
                                                               event's flag is set after it.
EVENTS read (0x016 or 0x01E) while CORE_RESET is set           Refused at once, as a counter read.
Core access while CORE_RESET is set                            Refused at once.
Core reset while a core access is outstanding                  Either served or refused. If the core's acknowledge reaches the register
                                                               side before CORE_RESET does, the access completes as served, and a read
                                                               returns the value read before the reset. Otherwise it is refused as soon as
                                                               CORE_RESET is seen; CORE_RESET wins when both arrive at the same edge. An
                                                               aborted write may have taken effect, and an aborted read-and-clear may have
                                                               cleared its count, which the core reset clears in any case.
Core access in the first reg_clk cycle after core_rst_n rises  Refused, because CORE_RESET is still set for two to three cycles.
SHIFT write while ENABLE is 1                                  Refused; the shift in use is unchanged.
OUTPUT write while ENABLE is 1, or while STATUS.CORE_IDLE is   Refused; OUTPUT and the format in use are unchanged.
0 with ENABLE at 0
OUTPUT write while ENABLE is 0 and STATUS.CORE_IDLE is 1       Taken. The core's copy follows OUTPUT through a two-flop synchronizer in
                                                               every cycle in which the core is idle and out of reset. With E the
                                                               reg_clk edge at which OUTPUT changes, and the core idle and out of
                                                               reset, dac_data carries the old format's zero in cycle c4 and the new
                                                               one from cycle c6 at the latest (c5 or c6). OUTPUT must be written in
                                                               an access before the one that sets ENABLE.
OUTPUT write taken during a core reset                         dac_data is 0 in reset and carries the new format's zero from cycle M+6,
                                                               as for a core reset below.
OUTPUT write taken while CORE_IDLE still reads 1 after the     CORE_IDLE lags the core by two to three reg_clk cycles, so after ENABLE is
core has left idle                                             set while the core is stopping, a write can be taken while the core is in
                                                               start or stopping. The copy then takes it when the core is next idle, and
                                                               dac_data carries the new format's zero from the second cycle after the
                                                               core's first idle cycle, or from cycle c6 if that is later.
SHIFT write while ENABLE is 0                                  Taken. The core copies SHIFT once, as it leaves idle on seeing ENABLE, so a
                                                               hop never sees a shift change and a stopping core drains with the shift it
                                                               ran with. SHIFT must be written in an access before the one that sets
                                                               ENABLE.
ENABLE cleared while running                                   The core sees it two to three cycles later, tf_ready falls at once, the
                                                               hop in progress completes, and dac_data is zero after its last sample. The
                                                               hop in progress is the hop of the sequencer's hop-phase counter in the
                                                               first cycle in which the synchronized enable is low. The output up to that
                                                               point is exact; no sample is cut short. No window closes while stopping, so
                                                               no underrun is counted, and a vector in progress is cut off; after the next
                                                               enable its remaining beats arrive as a short first vector.
ENABLE set while the core is still stopping                    The core finishes stopping, becomes idle for at least one cycle, and starts.
Register reset while running                                   ENABLE, SHIFT and OUTPUT return to zero, so the core stops as above with its
                                                               old shift and format: every sample of the hop in progress and of its drain
                                                               leaves in the format it ran with. With OFFSET_BINARY at 1 the zero after the
                                                               last sample leaves as 8192 until the core's copy takes OUTPUT's 0 in idle,
                                                               and as 0 from at most 18 cycles after the last sample on, since the core
                                                               is idle at most 16 cycles after it (Tweed-SFB specification, Core
                                                               states). The counts, the
                                                               EVENTS flags and the coefficients are unchanged. If reg_rst_n is first
                                                               sampled low at the end of reg_clk cycle N, the synchronized reset closes
                                                               reg_ack from cycle N+2, and the registers of the register side, which reset
                                                               synchronously from it, take their reset values at E, the edge that ends cycle
                                                               N+2. The register side leaves reset two cycles after reg_rst_n is first
                                                               sampled high, and reg_ack stays low until then.
Register reset while the core is idle                          OUTPUT is cleared as a write of 0 taken at E would clear it: with
                                                               OFFSET_BINARY at 1, dac_data carries 8192 in cycle c4 and 0 from cycle c6 at
                                                               the latest, counting core edges from E.
ENABLE cleared, or a register reset, while the core is in      The core sees ENABLE low two to three cycles after E (the write's edge, or
the start state                                                the edge at which a register reset clears ENABLE), as for a stop while
                                                               running, and tf_ready falls in that cycle, F. No hop runs. The core goes
                                                               through stopping with nothing to drain and is idle in one of cycles F+1 to
                                                               F+16 (Tweed-SFB specification, Core states). A change of
                                                               OUTPUT meets the core as a write taken while it was not idle: after a
                                                               register reset with OFFSET_BINARY at 1, dac_data carries 8192 up to cycle F+2
                                                               and 0 from the second cycle after the core's first idle cycle, at the latest
                                                               from cycle F+18.
Register reset while a core access is outstanding              An acknowledge in cycle N or N+1 still completes the access. An access
                                                               outstanding after that is dropped. The core finishes it with the request it
                                                               took (a write may take effect, and a read-and-clear clears its count or the
                                                               EVENTS flags, whose value is lost) and waits for the request to fall. The
                                                               register side takes no new core access until the acknowledge has fallen.
Core reset while running or in mid-vector                      If core_rst_n is first sampled low at the end of cycle N, tf_ready is low
                                                               from cycle N+2 and dac_data is zero from cycle N+3. No beat is taken until
                                                               the core is out of reset. The delay line and the pipeline are emptied and
                                                               the counts cleared, and the core's copy of OFFSET_BINARY is cleared. If
                                                               ENABLE is still set, the core starts again as from a fresh enable. A vector
                                                               whose first beats came before the reset then arrives short and counts as a
                                                               framing error.
Beat offered just after core_rst_n rises                       Not taken. If core_rst_n is first sampled high at the end of cycle M, the
                                                               core leaves reset at the end of cycle M+2, sees ENABLE through its own
                                                               synchronizer (which the core reset clears) two cycles later, and tf_ready
                                                               rises in cycle M+6 at the earliest.
Core reset with OFFSET_BINARY at 1                             dac_data is 0 from cycle N+3 as above. If core_rst_n is first sampled high at
                                                               the end of cycle M, dac_data is 0 up to cycle M+5 and carries 8192 in each
                                                               lane from cycle M+6, since the core's copy comes through its own
                                                               synchronizer, which the core reset clears, as ENABLE does.
=============================================================  =============================================================================

Source obligations
------------------

The transform block must deliver each vector inside its window, which at one beat per cycle leaves 24 cycles to spare after a period of 60 cycles from the first tf_last. It must not offer vector v before cycle L + 60v - 35, when the window for vector v - 1 has closed, unless it has sent vector v - 1 and tf_ready was low in the cycle after that vector's tf_last. Otherwise an early vector can be taken into the window that is still open. It must send 32 beats per vector and tf_last on the 32nd. It must keep tf_data, tf_last and tf_valid stable while a beat is offered and not taken.
