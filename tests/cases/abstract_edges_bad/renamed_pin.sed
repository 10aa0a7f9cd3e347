# expect: ^abstract FAIL: pins differ: \['dac_data\[0\]', 'dac_data\[0\]_renamed'\]
# a pin under another name
s/^  PIN dac_data\[0\]$/  PIN dac_data[0]_renamed/
s/^  END dac_data\[0\]$/  END dac_data[0]_renamed/
