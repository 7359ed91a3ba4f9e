# Macro placement check

# The floorplan has placed every macro, so the macro placer must find nothing to do
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] was not placed by the floorplan"
  }
}
