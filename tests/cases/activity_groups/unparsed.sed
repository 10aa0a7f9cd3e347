# expect: unparsed line
2s/.*/set "::so::activity(core_clk" {2e9 0.5}/
