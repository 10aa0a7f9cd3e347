# The counters' gates lose scan_en, so scan shift would stop their clocks.
/u_counters (/,/);/ s/\(\.test_enable *\)(scan_en),/\1(1'b0),/
