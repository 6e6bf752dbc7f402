# Scan flops in place of plain flops
source flow/settings.tcl
read_db $results/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

# This step comes before the power grid, because OpenROAD's own scan
# replacement crashes on this kit once the grid is built. The kit's scan
# flops have two pins more than the plain ones, which rules out a swap of
# masters, so each flop is rebuilt under its own name. The chains are
# stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_flops $plain]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $plain]] $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

report_design_area
write_db $results/scan.odb
write_def $results/scan.def
