# Net names apart from instance names

# Rename nets that share an instance's name
# The scan enable's buffers and their nets were named alike, and Verilator rejects such a netlist.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "Renamed $renamed nets that shared an instance's name"
