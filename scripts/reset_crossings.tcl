# Flat word-level netlist for scripts/reset_crossings.py, with the synchronizers' cells marked

foreach liberty $::env(RDC_LIBERTY) {
  yosys read_liberty -lib $liberty
}

yosys read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $::env(RDC_TOP) \
  {*}$::env(RDC_PARAMETERS) {*}$::env(RDC_FILES)
yosys hierarchy -check -top $::env(RDC_TOP)

# Each instance of a module is its own derived module (name$path) under --keep-hierarchy
foreach module $::env(RDC_SYNC) {
  yosys setattr -set rdc_sync 1 "$module/t:*" "$module\$*/t:*"
}
foreach module $::env(RDC_RESET_SYNC) {
  yosys setattr -set rdc_reset_sync 1 "$module/t:*" "$module\$*/t:*"
}

yosys flatten
yosys opt_clean
yosys write_json $::env(RDC_NETLIST)
