# ============================================================================
# even_enclosure.tcl
# Adds one supply via with an M4 enclosure 96 nm tall
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set via   [odb::dbVia_create $block case_via4_5_216_96]
odb::dbBox_create $via [$tech findLayer M4] -108 -48 108 48
odb::dbBox_create $via [$tech findLayer V4] -108 -12 108 12
odb::dbBox_create $via [$tech findLayer M5] -108 -12 108 12
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire $via 10000 10000 STRIPE
puts "case: one via with a 96 nm M4 enclosure added"
