# Writes every routed net's wire shapes, one line per net:
#   NAME|S LAYER X1 Y1 X2 Y2,V VIA X Y,...
# Reads ECO_WIRES_DB, writes ECO_WIRES_OUT.
read_db $::env(ECO_WIRES_DB)
set out [open $::env(ECO_WIRES_OUT) w]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set nets 0
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set shapes {}
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes "V [$via getName] [$shape getViaXY]"
      } else {
        lappend shapes "S [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  puts $out "[$net getName]|[join [lsort -unique $shapes] ,]"
  incr nets
}
close $out
puts "ECO-WIRES nets $nets"
