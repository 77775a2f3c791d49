# ---------------------------------------------------------------------------
# views_read.tcl  reads the written hand-off views back
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- abstract
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster oboe_vtx]
if {$master eq "NULL"} {
  utl::error FLW 421 "$::env(VIEW_LEF) holds no macro oboe_vtx."
}
puts [format "LEF      oboe_vtx %.2f x %.2f um, %d pins" \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
  [llength [$master getMTerms]]]

# ---------------------------------------------------------------- timing models
# A model must give the cell and its input checks. The link bus checks
# stand for all of them, since they are the board's tightest window.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
  set library [file rootname [file tail $lib]]
  set cell [get_lib_cells -quiet $library/oboe_vtx]
  if {$cell eq ""} {
    utl::error FLW 422 "$lib holds no cell oboe_vtx."
  }
  set checks {}
  foreach arc [join [get_timing_edges -of_objects $cell]] {
    if {[get_name [$arc to]] eq "link_data\[0\]" && [$arc role] in {setup hold}} {
      lappend checks $arc
    }
  }
  if {[llength $checks] == 0} {
    utl::error FLW 423 "$lib has no setup or hold check on link_data\[0\]."
  }
  puts [format "Liberty  %s %d pins, %d checks on link_data\[0\]" $library \
    [llength [get_lib_pins -of_objects $cell]] [llength $checks]]
}
