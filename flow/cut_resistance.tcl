# ---------------------------------------------------------------------------
# cut_resistance.tcl  tech LEF via resistances for extraction
# ---------------------------------------------------------------------------

# The platform's RC script gives each cut a tenth of the tech LEF's
# resistance, and a database written after it keeps that. Sign-off extracts
# with the LEF's values, so every extraction of the flow sets them first.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
