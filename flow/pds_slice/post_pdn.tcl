source flow/common/check_supply.tcl

# NORTH TRUNK SITES
# The sites where the north band's clock trunk enters and leaves the channel nearest the clock port are
# kept free of logic through placement, and flow/pds_slice/north_trunk.tcl frees them for its two
# buffers. They are set after the tap cells, which would otherwise cut the rows at them.
source flow/pds_slice/crossing.tcl
foreach site [::north_crossing_sites [::north_crossing]] {
  odb::dbBlockage_create [ord::get_db_block] {*}$site
}
