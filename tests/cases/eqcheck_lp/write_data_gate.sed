# The write data gate opens in the cycles without a write, so write_data_q holds through the writes.
s/^    \.enable      (write_enable != '0),$/    .enable      (write_enable == '0),/
