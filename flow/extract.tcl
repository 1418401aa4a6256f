# Extraction of a routed layout in OpenROAD's extractor, as sign-off extracts: the DEF named by
# EXTRACT_DEF, each corner of EXTRACT_CORNERS (name and rules) written to EXTRACT_PREFIXname.spef
source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(EXTRACT_DEF)
set_cut_resistance
foreach {corner rc} $::env(EXTRACT_CORNERS) {
  extract_parasitics -ext_model_file $extraction_rules.$rc.calibre
  write_spef $::env(EXTRACT_PREFIX)$corner.spef
}
