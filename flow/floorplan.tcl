# Gouda-TRK floorplan

# Core geometry, shared with the procedures below
set block [ord::get_db_block]
set core [$block getCoreArea]
namespace eval ::gouda {
  variable site_width 0.48
  variable row_height 3.78
}
set gouda::core_x [gouda::microns [$core xMin]]
set gouda::core_y [gouda::microns [$core yMin]]
set core_x $gouda::core_x
set core_y $gouda::core_y
set core_width [gouda::microns [$core dx]]
set core_height [gouda::microns [$core dy]]

# Snap a core offset to the site and row grid
proc snap_x {offset} {
  return [expr {$gouda::core_x + round($offset / $gouda::site_width) * $gouda::site_width}]
}

proc snap_y {offset} {
  return [expr {$gouda::core_y + round($offset / $gouda::row_height) * $gouda::row_height}]
}

# Pad sites between seal ring and core
set io_offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Pad supply nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Spread pads evenly over one stretch of a side
set row_start [expr {$io_offset + $::env(IO_LENGTH)}]
set row_end [expr {[gouda::microns [[$block getDieArea] dx]] - $row_start}]
set row_middle [expr {($row_start + $row_end) / 2.0}]
proc place_pad_span {row start end pads} {
  set pitch [expr {($end - $start) / double([llength $pads])}]
  set slot 0
  foreach pad $pads {
    set location [expr {round($start + $pitch * ($slot + 0.5) - 40.0)}]
    place_pad -row $row -location $location $pad
    incr slot
  }
}

# West side, with the sample port on the south half next to the sample buffers
place_pad_span IO_WEST $row_start $row_middle {
  u_pad_smp_l1_q_1 u_pad_smp_l1_q_0 u_pad_smp_l1_i_1 u_pad_smp_l1_i_0
  u_pad_smp_clk
  u_pad_smp_l2_i_0 u_pad_smp_l2_i_1 u_pad_smp_l2_q_0 u_pad_smp_l2_q_1
}
place_pad_span IO_WEST $row_middle [expr {$row_middle + 180.0}] {u_pad_vdd_west u_pad_vss_west}
place_pad_span IO_WEST [expr {$row_middle + 180.0}] $row_end {u_pad_iovdd_west u_pad_iovss_west}

# East side, with SPI beside the east column and then the asynchronous pins
place_pad_span IO_EAST $row_start $row_end {
  u_pad_iovss_east u_pad_spi_miso u_pad_spi_mosi u_pad_spi_sck u_pad_spi_cs_n
  u_pad_vdd_east u_pad_vss_east
  u_pad_rst_n u_pad_irq u_pad_tmark u_pad_iovdd_east
}

# North side, with the scan outputs and the core clock near the middle of the lanes
place_pad_span IO_NORTH $row_start $row_end {
  u_pad_iovdd_north u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2 u_pad_core_clk
  u_pad_vdd_north u_pad_vss_north
  u_pad_scan_out_3 u_pad_scan_out_4 u_pad_scan_out_5 u_pad_iovss_north
}

# South side, with the scan inputs, test control and the second core supply pair under the east column
place_pad_span IO_SOUTH $row_start $row_end {
  u_pad_iovdd_south u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_scan_in_3 u_pad_scan_in_4
  u_pad_vdd_south_0 u_pad_vss_south_0
  u_pad_scan_in_5 u_pad_scan_en u_pad_test_mode
  u_pad_vdd_south_1 u_pad_vss_south_1 u_pad_iovss_south
}

# Corners, fillers and bond pads
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

# Routing tracks on the cell pitch, 0.48 um across and 0.42 um up, in place of the platform's
foreach layer $gouda::signal_layers {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Every SRAM has its pins on its south edge, so R0 faces them south and MX faces them north
set channel 80.0
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
proc place_sram {inst x y orient} {
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status FIRM
  puts [format "\[floorplan\] %s at %.2f %.2f %s" [$inst getName] $x $y $orient]
}

# Sample buffers at the southwest, pins facing a shared capture channel
set buffers [concat \
  [gouda::find_instances RM_IHPSG13_2P_256x32_c2_bm_bist *u_smp_buf_l1/*] \
  [gouda::find_instances RM_IHPSG13_2P_256x32_c2_bm_bist *u_smp_buf_l2/*]]
if {[llength $buffers] != 2} {
  utl::error FLW 910 "expected two sample buffers, found [llength $buffers]"
}
set buffer_height [gouda::microns [[[lindex $buffers 0] getMaster] getHeight]]
place_sram [lindex $buffers 0] [snap_x 0] [snap_y 0] MX
place_sram [lindex $buffers 1] [snap_x 0] [snap_y [expr {$buffer_height + $channel}]] R0
set buffer_top [expr {2 * $buffer_height + $channel}]

# Page memories at the southeast corner under the east column, pins facing a shared channel
set pages [concat \
  [gouda::find_instances RM_IHPSG13_1P_256x32_c2_bm_bist *u_page0/*] \
  [gouda::find_instances RM_IHPSG13_1P_256x32_c2_bm_bist *u_page1/*]]
if {[llength $pages] != 2} {
  utl::error FLW 911 "expected two page memories, found [llength $pages]"
}
set page_width [gouda::microns [[[lindex $pages 0] getMaster] getWidth]]
set page_height [gouda::microns [[[lindex $pages 0] getMaster] getHeight]]
set page_x [expr {$core_width - $page_width}]
place_sram [lindex $pages 0] [snap_x $page_x] [snap_y 0] MX
place_sram [lindex $pages 1] [snap_x $page_x] [snap_y [expr {$page_height + $channel}]] R0
set page_top [expr {2 * $page_height + $channel}]

# Keep-out for the next revision's temperature sensor, northeast, a fifth of the core width
set keepout_side [expr {$::env(KEEPOUT_FRACTION) * $core_width}]
set keepout [list [snap_x [expr {$core_width - $keepout_side}]] [snap_y [expr {$core_height - $keepout_side}]] \
  [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
set keepout_dbu [lmap value $keepout {gouda::dbu $value}]
odb::dbBlockage_create $block {*}$keepout_dbu

# Start the routing obstruction 1 um inside the keep-out's west and south edges, so that the grid keeps the rail along them
lassign $keepout_dbu keepout_x1 keepout_y1 keepout_x2 keepout_y2
set rail_margin [gouda::dbu 1.0]
foreach layer $gouda::signal_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {$keepout_x1 + $rail_margin}] [expr {$keepout_y1 + $rail_margin}] $keepout_x2 $keepout_y2
}

# Cut the rows under the keep-out, so that no rail or cell site is left there
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y2 || [$box yMax] <= $keepout_y1 || [$box xMax] <= $keepout_x1} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($keepout_x1 - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set origin [$row getOrigin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}
puts [format "\[floorplan\] keep-out %.2f %.2f %.2f %.2f" {*}$keepout]

# Lanes as horizontal slabs above the memories, reaching east to the keep-out, which sets the east column's width
set contexts [gouda::find_instances RM_IHPSG13_1P_64x64_c2_bm_bist *g_lane*u_ctx*]
set lane_count [llength $contexts]
if {$lane_count < 2 || $lane_count > 4} {
  utl::error FLW 912 "expected two to four context memories, found $lane_count"
}
set lane_bottom [expr {max($buffer_top, $page_top) + 2 * $halo}]
set lane_height [expr {($core_height - $lane_bottom) / $lane_count}]
set lane_width [expr {$core_width - $keepout_side - 2 * $halo}]
# A lane that lies wholly below the keep-out reaches further into the east column
set lane_east_extra 60.0

# Each lane has its context memory on its south edge from the west, pins facing north into the lane, and a fence for its cells
foreach context $contexts {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$context getName] -> lane]} {
    utl::error FLW 913 "no lane index in [$context getName]"
  }
  set slab_y [snap_y [expr {$lane_bottom + $lane * $lane_height}]]
  set slab_top [snap_y [expr {$lane_bottom + ($lane + 1) * $lane_height}]]
  place_sram $context $core_x $slab_y MX
  set fence_east [snap_x [expr {$slab_top <= [lindex $keepout 1] - 2 * $halo ? $lane_width + $lane_east_extra : $lane_width}]]

  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [gouda::dbu $core_x] [gouda::dbu $slab_y] \
    [gouda::dbu $fence_east] [gouda::dbu $slab_top]
  set group [odb::dbGroup_create $region lane_$lane]
  set members 0
  foreach cell [get_cells -hierarchical "u_core/g_lane\[$lane\].u_lane/*"] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  puts "\[floorplan\] lane $lane: $members cells in [format %.1f $core_x] [format %.1f $slab_y] [format %.1f $fence_east] [format %.1f $slab_top]"
}

# Keep cells a halo away from every SRAM, for pin access and the straps over it, by cutting the rows around it
cut_rows -halo_width_x $halo -halo_width_y $halo

# Above each context memory's pin edge, a further band without rows, so that its pins escape into free tracks
set pin_band $::env(SRAM_PIN_BAND)
foreach context $contexts {
  set box [$context getBBox]
  set band_x2 [gouda::dbu [snap_x [expr {ceil(([gouda::microns [$box xMax]] + $halo - $core_x) / $gouda::site_width) * $gouda::site_width}]]]
  set band_y1 [$box yMax]
  set band_y2 [expr {[$box yMax] + [gouda::dbu [expr {$halo + $pin_band}]]}]
  set cut 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $band_y2 || [$row_box yMax] <= $band_y1 || [$row_box xMin] >= $band_x2} {
      continue
    }
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set row_x2 [$row_box xMax]
    odb::dbRow_destroy $row
    if {$row_x2 > $band_x2} {
      set sites [expr {($row_x2 - $band_x2) / [$site getWidth]}]
      odb::dbRow_create $block $name $site $band_x2 $origin_y $orient HORIZONTAL $sites [$site getWidth]
    }
    incr cut
  }
  puts [format "\[floorplan\] pin band over %s: %d rows cut up to %.2f um" [$context getName] $cut [gouda::microns $band_y2]]
}

# Stop on bad constraints or macros, before the unstitched scan pins leave endpoints open
gouda::check_constraints $::env(SDC_FLOW_FILE)
gouda::check_macros

# Scan flops in place of plain ones, before the grid
scan_replace
