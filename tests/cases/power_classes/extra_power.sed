# expect: ^power_mw: .* DIFFER
# One SRAM row with 1 mW more internal power and a total that agrees with it, so only the
# comparison with the report's figures can find it
/^u_delay_line\.u_sram0\.u_macro\t/c\
u_delay_line.u_sram0.u_macro\tfakeram7_64x256\t0.004312421031296253\t0.00022391346283257008\t0.00012889999197795987\t0.0046652344278991222
