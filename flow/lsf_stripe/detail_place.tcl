# The pin-channel blockages hold global placement to 60% there. The detailed
# placer does not finish with partial blockages in the design (it ran for over
# ten minutes, against one second without them), so they are removed once the
# cells are spread.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
