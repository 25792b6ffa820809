source flow/common.tcl

# NETLIST
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_libraries slow
read_verilog $build_dir/synth.v
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# ABC BUFFERS
# The buffers that ABC leaves are removed before the outline is sized, so that
# the area counts logic only. Placement repair buffers what needs it.
# The RTL's own buffers (scan output hooks) are kept by dont_touch.
set hooks [get_cells -quiet *u_scan_out*]
if {[llength $hooks]} {
  set_dont_touch $hooks
}
set buffers [get_cells -filter "ref_name =~ sg13g2_buf_*"]
puts "ABC buffers: [llength $buffers]"
remove_buffers
if {[llength $hooks]} {
  unset_dont_touch $hooks
}
puts "after removal: [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]]"

# CELL AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# OUTLINE
# Core and die are frozen figures. Deriving them from the netlist would move
# the outline with every change to the cell area after the freeze.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set die $::env(DIE_SIZE)
foreach {size pitch} [list $core_width $site_width $core_height $row_height] {
  set steps [expr {$size / $pitch}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "core side $size um is not a whole number of $pitch um steps"
  }
}

# The pad row must hold the longest side's pads with a filler gap between any
# two of them, because some supply pads break the kit's rules when they abut.
set pad_rows {
  west {
    scan_en trst_n tdo tdi tms tck VDD
    adc_sdo[4] adc_sdo[3] adc_sdo[2] adc_sdo[1] adc_sdo[0] adc_cs_n adc_sclk VSS
    spi_miso spi_mosi spi_cs_n spi_sck
  }
  south {
    clk rst_n pwm_sync VDD irq fault_n drv_en IOVDD IOVSS
    enc0_a enc0_b enc1_a enc1_b VSS enc2_a enc2_b enc3_a enc3_b VDD
  }
  east {
    pwm0_uh pwm0_ul pwm0_vh pwm0_vl pwm0_wh pwm0_wl VDD VSS
    pwm1_uh pwm1_ul pwm1_vh pwm1_vl pwm1_wh pwm1_wl IOVDD IOVSS
    trip0_n trip1_n
  }
  north {
    VSS pwm2_uh pwm2_ul pwm2_vh pwm2_vl pwm2_wh pwm2_wl VDD VSS
    pwm3_uh pwm3_ul pwm3_vh pwm3_vl pwm3_wh pwm3_wl IOVDD IOVSS
    trip2_n trip3_n
  }
}
set most_pads 0
dict for {side_name names} $pad_rows {
  set most_pads [expr {max($most_pads, [llength $names])}]
}
set pad_length $::env(PAD_LENGTH)
set pad_width $::env(PAD_WIDTH)
set io_offset [expr {$::env(BONDPAD_SIZE) + $::env(SEALRING_OFFSET)}]
set row_length [expr {$die - 2 * ($io_offset + $pad_length)}]
set row_needed [expr {$most_pads * $pad_width + ($most_pads + 1) * $::env(PAD_SPACING_MIN)}]
if {$row_length < $row_needed} {
  error "pad row of $row_length um holds no $most_pads pads ($row_needed um)"
}
if {$row_length < max($core_width, $core_height) + 2 * $::env(PAD_GAP_MIN)} {
  error "core leaves less than $::env(PAD_GAP_MIN) um to the pads"
}

# The core's corner sits on the track grid of Metal1 to Metal5 (0.48 by 0.42)
# and on whole rows.
set core_x [expr {floor(($die - $core_width) / 2.0 / $site_width) * $site_width}]
set core_y [expr {floor(($die - $core_height) / 2.0 / $row_height) * $row_height}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die $die] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set gap [expr {$core_llx - $io_offset - $pad_length}]

set summary [open $report_dir/floorplan.txt w]
puts $summary [format "cell area        %10.0f um2" $cell_area]
puts $summary [format "macro area       %10.0f um2" $macro_area]
puts $summary [format "core             %8.2f x %8.2f um" [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]
puts $summary [format "utilization      %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "die              %8.2f x %8.2f um" $die $die]
puts $summary [format "core to pad gap  %10.2f um" $gap]
close $summary

# ROUTING TRACKS
# The kit's own tracks miss the cells' pin grid. Metal1 to Metal5 follow the
# site width across and a third of the Metal1 pitch upright.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05

# PAD RING
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

set supply_masters {
  VDD sg13g2_IOPadVdd
  VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}
set supply_pads {}
dict for {kind master_name} $supply_masters {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  dict set supply_pads $kind [lsort -dictionary $names]
}

proc signal_pad {block pin} {
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL"} {
    error "no port $pin"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] getName]
    }
  }
  error "no pad cell on port $pin"
}

set row_start [expr {$io_offset + $pad_length}]
set placed_pads {}
dict for {side_name names} $pad_rows {
  set count [llength $names]
  set spacing [expr {int(($row_length - $count * $pad_width) / ($count + 1))}]
  set spare [expr {$row_length - $count * $pad_width - ($count + 1) * $spacing}]
  set location [expr {$row_start + $spacing + $spare / 2}]
  foreach name $names {
    if {[dict exists $supply_pads $name]} {
      set pads [dict get $supply_pads $name]
      set pad [lindex $pads 0]
      dict set supply_pads $name [lrange $pads 1 end]
      if {$pad eq ""} {
        error "too few $name pads in the netlist"
      }
    } else {
      set pad [signal_pad $block $name]
    }
    place_pad -row IO_[string toupper $side_name] -location $location $pad
    lappend placed_pads $pad
    set location [expr {$location + $pad_width + $spacing}]
  }
}
dict for {kind pads} $supply_pads {
  if {[llength $pads]} {
    error "supply pads left unplaced: $pads"
  }
}

place_corners sg13g2_Corner
foreach side_name {NORTH SOUTH EAST WEST} {
  place_io_fill -row IO_$side_name {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment
place_bondpad -bond $::env(BONDPAD_CELL) -offset [list 5.0 [expr {-1.0 * $::env(BONDPAD_SIZE)}]] $placed_pads
remove_io_rows

# MACROS
# Every SRAM has its pins on the bottom edge. R0 turns them down and MX up,
# and each pair below faces across a channel.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
proc macros_of {macros master_name count} {
  if {![dict exists $macros $master_name]} {
    error "no $master_name in the netlist"
  }
  set insts [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $macros $master_name]]
  if {[llength $insts] != $count} {
    error "expected $count of $master_name, found [llength $insts]"
  }
  return $insts
}
# The corner snaps down to the site and row grid, or up in y where the macro
# sits above a channel that must not shrink.
proc place_macro_at {inst x y orient {round_y floor}} {
  global core_llx core_lly site_width row_height
  set x [expr {$core_llx + floor(($x - $core_llx) / $site_width) * $site_width}]
  set rows [expr {($y - $core_lly) / $row_height + ($round_y eq "floor" ? 1e-6 : -1e-6)}]
  set y [expr {$core_lly + [tcl::mathfunc::$round_y $rows] * $row_height}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "%-40s %-32s %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
  return $x
}
proc size_of {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

set channel $::env(MACRO_CHANNEL)
set core_mid_y [expr {($core_lly + $core_ury) / 2.0}]

lassign [macros_of $macros RM_IHPSG13_1P_256x48_c2_bm_bist 2] table_west table_east
lassign [size_of $table_east] width height
set y [expr {$core_ury - $height}]
set east_x [place_macro_at $table_east [expr {$core_urx - $width}] $y R0]
place_macro_at $table_west [expr {$east_x - $width - $channel}] $y R0

lassign [macros_of $macros RM_IHPSG13_1P_512x32_c2_bm_bist 2] imem0 imem1
lassign [size_of $imem0] width height
set x [expr {$core_urx - $width}]
place_macro_at $imem0 $x [expr {$core_mid_y - $channel / 2.0 - $height}] MX
place_macro_at $imem1 $x [expr {$core_mid_y + $channel / 2.0}] R0 ceil

# The banks stand in facing pairs, lower MX and upper R0, one column a pair
# from the east edge inwards.
set banks [macros_of $macros RM_IHPSG13_1P_256x32_c2_bm_bist $::env(NUM_BANKS)]
set columns [expr {[llength $banks] / 2}]
lassign [size_of [lindex $banks 0]] width height
set upper_y [expr {$core_lly + $height + $channel}]
set x [expr {$core_urx - $width}]
for {set column 0} {$column < $columns} {incr column} {
  set x [place_macro_at [lindex $banks $column] $x $core_lly MX]
  place_macro_at [lindex $banks [expr {$column + $columns}]] $x $upper_y R0 ceil
  set x [expr {$x - $width - $channel}]
}

# HALOS
# Rows are cut under each macro and its halo, so no cell lands in a channel
# closer than a halo to a macro pin.
set halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# CAPTURE ROWS
# A channel between facing macros lies almost wholly in their halos, so it
# has no rows left. Rows are put back in its middle for the capture registers of
# the two macros' data outputs. The placement step trims them to those
# registers, so that no other cell lands there.
set capture_rows $::env(CAPTURE_ROWS)
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set channel_count 0
foreach lower [$block getInsts] {
  if {![[$lower getMaster] isBlock]} continue
  foreach upper [$block getInsts] {
    if {![[$upper getMaster] isBlock]} continue
    set low [$lower getBBox]
    set high [$upper getBBox]
    set gap [microns [expr {[$high yMin] - [$low yMax]}]]
    if {$gap <= 0 || $gap >= 2 * $halo + $capture_rows * $row_height} continue
    set left [expr {max([$low xMin], [$high xMin])}]
    set right [expr {min([$low xMax], [$high xMax])}]
    if {$right <= $left} continue
    set first_row [expr {int(ceil(([microns [$low yMax]] - $core_lly) / $row_height - 1e-6))}]
    set last_row [expr {int(floor(([microns [$high yMin]] - $core_lly) / $row_height + 1e-6)) - 1}]
    set free [expr {$last_row - $first_row + 1}]
    if {$free < $capture_rows} {
      error "channel above [$lower getName] holds $free rows, not $capture_rows"
    }
    set first_row [expr {$first_row + ($free - $capture_rows) / 2}]
    set sites [expr {($right - $left) / [$site getWidth]}]
    for {set index 0} {$index < $capture_rows} {incr index} {
      set y [dbu [expr {$core_lly + ($first_row + $index) * $row_height}]]
      if {![dict exists $row_orients $y]} {
        error "no core row at [microns $y] um to take the orientation from"
      }
      odb::dbRow_create $block CAPTURE_ROW_${channel_count}_$index $site $left $y \
        [dict get $row_orients $y] HORIZONTAL $sites [$site getWidth]
    }
    puts [format "capture rows %d to %d between %s and %s" $first_row [expr {$first_row + $capture_rows - 1}] \
      [$lower getName] [$upper getName]]
    incr channel_count
  }
}

# PIN DIODE ROWS
# The kit's SRAM inputs have gate areas down to 0.2 um2, and the halo keeps
# every cell, and so every diode that the antenna repair adds, at least a
# halo from the pins. A net that the router ran on Metal3 along the pin edge
# before climbing then broke the ratio at the pin (r18: 258 against 200 at
# dmem0's A_REN), and each antenna round routes every macro net again. Rows
# are put back beside the pin edge, DIODE_ROW_GAP from it and 20 um past its
# outer pins, for a diode at each input pin. The placement step puts the
# diodes there and trims the rows to them.
set diode_rows $::env(DIODE_ROWS)
set diode_gap $::env(DIODE_ROW_GAP)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs [microns $x]
    lappend ys [microns $y]
  }
  if {![llength $xs]} continue
  set pin_y [lindex $ys 0]
  set below [expr {abs($pin_y - [microns [$box yMin]]) < abs($pin_y - [microns [$box yMax]])}]
  set left [expr {max($core_llx, $core_llx + floor(([tcl::mathfunc::min {*}$xs] - 20.0 - $core_llx) / $site_width) * $site_width)}]
  set right [expr {min($core_urx, $core_llx + ceil(([tcl::mathfunc::max {*}$xs] + 20.0 - $core_llx) / $site_width) * $site_width)}]
  set sites [expr {int(round(($right - $left) / $site_width))}]
  for {set index 0} {$index < $diode_rows} {incr index} {
    if {$below} {
      set top_row [expr {int(floor(([microns [$box yMin]] - $diode_gap - $core_lly) / $row_height + 1e-6)) - 1}]
      set row_index [expr {$top_row - $index}]
    } else {
      set row_index [expr {int(ceil(([microns [$box yMax]] + $diode_gap - $core_lly) / $row_height - 1e-6)) + $index}]
    }
    set y [dbu [expr {$core_lly + $row_index * $row_height}]]
    if {![dict exists $row_orients $y]} {
      error "no core row at [microns $y] um to take the orientation from"
    }
    odb::dbRow_create $block DIODE_ROW_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_$index $site \
      [dbu $left] $y [dict get $row_orients $y] HORIZONTAL $sites [$site getWidth]
  }
  puts [format "diode rows for %s: %d rows, %.2f to %.2f um, %s the macro" [$inst getName] $diode_rows $left $right \
    [expr {$below ? "below" : "above"}]]
}

write_db $build_dir/2_1_floorplan.odb
