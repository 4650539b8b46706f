# After global placement: regions lifted, the stream inputs' buffers made
# delay cells, then the scan chains stitched

set flow_common [file join [file dirname [info script]] .. common]
source [file join $flow_common lift_regions.tcl]

# Stream inputs
# The top has no buffer of its own in front of the tiles' stream pins, and
# without one those paths missed hold at FF by up to 16.5 ps in the top,
# which its repair mended with two hold buffers a bit (run P15). Each stream
# input's port buffer here is therefore a hold delay cell, 21 ps slower than
# BUFx2 at FF, and kept from resizing. in_valid keeps its buffer, because it
# opens the input register's clock gates, whose enable the delay would make
# late at SS.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set delayed 0
foreach port [$block getBTerms] {
  if {![string match in_* [$port getName]] || [$port getName] eq "in_valid"} {
    continue
  }
  set loads [[$port getNet] getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "stream input [$port getName] has no port buffer of its own"
  }
  $buffer swapMaster $delay_master
  set_dont_touch $buffer
  incr delayed
}
if {$delayed != 526} {
  error "$delayed stream inputs found, not 526"
}
puts "Stream inputs: $delayed port buffers made hold delay cells"

source [file join $flow_common scan_stitch.tcl]
