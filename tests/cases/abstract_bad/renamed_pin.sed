# expect: ^abstract FAIL: pin order differs at pin [0-9]+: \['dac_data\[0\]_renamed'\]
# a pin under another name, which changes the list of pins and their order
s/^  PIN dac_data\[0\]$/  PIN dac_data[0]_renamed/
s/^  END dac_data\[0\]$/  END dac_data[0]_renamed/
