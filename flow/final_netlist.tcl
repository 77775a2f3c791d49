# ---------------------------------------------------------------------------
# final_netlist.tcl  logic netlist of the final database
# ---------------------------------------------------------------------------

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(NETLIST_ODB)

# Fill, decap, antenna, pad filler and bond pad cells carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {[get_lib_cells -quiet [$master getName]] eq ""
        || [regexp {^(COVER|RING|ENDCAP|PAD_SPACER|CORE_(SPACER|ANTENNACELL|WELLTAP|FEEDTHROUGH))} $type]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
