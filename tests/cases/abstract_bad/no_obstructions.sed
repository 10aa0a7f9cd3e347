# expect: ^abstract FAIL: .* has no OBS section
# the obstruction section taken out, so that nothing is left to set aside
/^  OBS$/,/^  END$/d
