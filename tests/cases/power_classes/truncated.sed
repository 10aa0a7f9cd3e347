# expect: instances\.tsv line 445482 not parsed \(5 fields\)
# The table ends inside the row of an SRAM, as if its writer had been stopped.
445482{
  s/\t[^\t]*$//
  q
}
