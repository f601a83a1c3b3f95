# The regions only steer global placement. The legalizer keeps every cell
# outside a region's group out of its box, which pushed the register file's
# multiplexers and repair buffers hundreds of microns away, so groups and
# regions are dropped before repair and legalization.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# The density limits of the front-end channel, the north spine and the wrap
# file go with them. Detailed placement refuses the fixed taps that lie under
# such a blockage.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
