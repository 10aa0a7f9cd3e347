# expect: u_coefficients\.u_sram1\.u_macro total .* is not the sum of its parts
# One SRAM row whose total is 1 mW above its internal, switching and leakage power
/^u_coefficients\.u_sram1\.u_macro\t/s/\t[^\t]*$/\t0.004917253576219082/
