#==============================================================================
# unique_names.tcl    A cell that shares its name with a net is renamed
#==============================================================================
# Environment: UNIQUE_DB (read and written in place).
#
# insert_buffer numbers the buffer and its new net from one counter, so a
# buffer of one insertion can take the name of another insertion's net. The
# layout is then correct, but Yosys cannot read its netlist (a cell named as
# a signal), and an extraction can attach a net's parasitics to the cell's
# name. Each such cell gets the suffix _cell. Names only change; no cell,
# wire or connection does.

set db_file $::env(UNIQUE_DB)
read_db $db_file
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} continue
  set new "${name}_cell"
  while {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
    append new _
  }
  $inst rename $new
  puts "unique_names: cell $name renamed $new"
  incr renamed
}
puts "unique_names: $renamed cells renamed"
if {$renamed} {
  write_db $db_file
}
