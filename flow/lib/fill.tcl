# Row fill

# Fill every row with filler and decap cells of each flavour, since the
# placer fills a gap only with cells of its neighbours' implant
proc fill_rows {} {
  global flavours
  set cells {}
  foreach flavour $flavours {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend cells ${name}_ASAP7_75t_$flavour
    }
  }
  filler_placement $cells
  check_placement -verbose
  global_connect
}
