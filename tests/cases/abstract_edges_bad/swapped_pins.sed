# expect: ^abstract FAIL: the west edge's order differs at place 1:
# the two southmost transform pins change names, and so places in the order
s/^  PIN tf_data\[50\]$/  PIN tf_data[swap]/
s/^  END tf_data\[50\]$/  END tf_data[swap]/
s/^  PIN tf_data\[33\]$/  PIN tf_data[50]/
s/^  END tf_data\[33\]$/  END tf_data[50]/
s/^  PIN tf_data\[swap\]$/  PIN tf_data[33]/
s/^  END tf_data\[swap\]$/  END tf_data[33]/
