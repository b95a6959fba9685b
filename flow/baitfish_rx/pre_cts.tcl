# The forwarded clock's buffer was kept from buffer removal at the floorplan.
# The tree builder must be free to drive its input, so it is released here.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match *u_cell [$inst getName]]} {
    $inst setDoNotTouch 0
    puts "Released [$inst getName] for the clock tree"
  }
}

# SCAN ENABLE
# The stitch joins every scan flop's SCE pin to scan_en, so a scan_en that
# moved in functional mode would shift the chains. Behind its pad it is gated
# with test_mode, ahead of the buffer tree that placement built for it.
set block [ord::get_db_block]

proc pad_output_net {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  error "no pad at port $port"
}

set scan_enable [pad_output_net scan_en]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend loads $iterm
  }
}
set scan_gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_2] scan_enable_gate]
set gated_enable [odb::dbNet_create $block scan_enable_gated]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $gated_enable
}
[$scan_gate findITerm A] connect $scan_enable
[$scan_gate findITerm B] connect [pad_output_net test_mode]
[$scan_gate findITerm X] connect $gated_enable
lassign [[[lindex $loads 0] getInst] getLocation] x y
$scan_gate setLocation $x $y
$scan_gate setPlacementStatus PLACED
puts "Gated scan_en with test_mode ahead of [llength $loads] loads"

# NORTH OF THE LADDER
# Placement is done, so the blockage that kept the datapath east of the bank
# ladder is lifted. Clock and repair buffers on the long nets across it can
# then sit on their route instead of being legalized around it.
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [$core xMin] && [$box yMax] == [$core yMax]} {
    puts "Released the placement blockage north of the ladder"
    odb::dbBlockage_destroy $blockage
  }
}

uplevel #0 [list source $::env(FLOW_DIR)/baitfish_rx/clock_gate_clones.tcl]
