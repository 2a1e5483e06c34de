source $::env(FLOW_DIR)/lib/common.tcl

# The whole top as one block for the chip. Every layer it uses is blocked whole,
# since its TopMetal2 straps cover the die and leave no track for chip signals.
read_db $build_dir/6_final.odb
set lef $::env(HANDOFF_DIR)/$design_top.lef
write_abstract_lef -bloat_occupied_layers $lef

set handle [open $lef]
set text [read $handle]
close $handle
set pins [regexp -all {\n  PIN } $text]
set ports [llength [[ord::get_db_block] getBTerms]]
if {![regexp "MACRO $design_top\n" $text] || $pins != $ports} {
  flow_fail "abstract: $lef has $pins pins for $ports ports"
}
puts "abstract: $lef with $pins pins"
