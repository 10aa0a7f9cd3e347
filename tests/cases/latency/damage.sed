# The DAC output register of every lane gets a second stage, one cycle more than specified.
s/^  assign sample = sample_q;$/  logic [13:0] late_q;\n  always_ff @(posedge clock) late_q <= sample_q;\n  assign sample = late_q;/
