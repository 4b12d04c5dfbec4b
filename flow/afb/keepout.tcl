source $::env(AFB_HOME)/flow/afb/setup.tcl

# Keep-outs go in after the macro placer, which counts blockages against the cell area
# and then refuses the fixed floorplan (MPL-0065).
set block [afb_block]
set core [$block getCoreArea]
foreach macro [afb_macros] {
  lassign [afb_keepout [lindex $macro 2]] left bottom right top
  odb::dbBlockage_create $block [expr {max($left, [$core xMin])}] [expr {max($bottom, [$core yMin])}] \
    [expr {min($right, [$core xMax])}] [expr {min($top, [$core yMax])}]
}
