# Macro rows
# Macros are found by instance name and placed in four rows, pins facing the
# logic bands. Every macro must match exactly one role below and every role
# exactly one macro, so a renamed instance stops the flow here.

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Roles by instance name; lane k serves bank k with four lanes.
set roles {
  delay     {\.u_delay_line\.}                RM_IHPSG13_1P_256x48_c2_bm_bist
  coef      {\.u_coefficients\.}              RM_IHPSG13_1P_256x16_c2_bm_bist
  state     {\.u_derotator\.u_state\.}        RM_IHPSG13_1P_64x64_c2_bm_bist
  buffer_a  {\.u_fft\.u_buffer_a\.}           RM_IHPSG13_1P_64x64_c2_bm_bist
  buffer_b  {\.u_fft\.u_buffer_b\.}           RM_IHPSG13_1P_64x64_c2_bm_bist
  bank0     {g_lane\\?\[0\\?\]\..*\.u_bank\.}  RM_IHPSG13_1P_256x64_c2_bm_bist
  bank1     {g_lane\\?\[1\\?\]\..*\.u_bank\.}  RM_IHPSG13_1P_256x64_c2_bm_bist
  bank2     {g_lane\\?\[2\\?\]\..*\.u_bank\.}  RM_IHPSG13_1P_256x64_c2_bm_bist
  bank3     {g_lane\\?\[3\\?\]\..*\.u_bank\.}  RM_IHPSG13_1P_256x64_c2_bm_bist
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach {role pattern master} $roles {
  set found {}
  foreach inst $macros {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    set names [lmap inst $found {$inst getName}]
    utl::error FLW 901 "Macro role $role ($pattern) matches [llength $found] instances: $names"
  }
  set inst [lindex $found 0]
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 902 "[$inst getName] is a [[$inst getMaster] getName], the $role needs a $master"
  }
  set macro($role) $inst
}
if {[llength $macros] != [array size macro]} {
  utl::error FLW 903 "[llength $macros] macros in the design, [array size macro] roles"
}

set trunk_x [expr {($core_width - $trunk_channel) / 2}]
set east_x [expr {$trunk_x + $trunk_channel}]
set west_channel [expr {$trunk_x - $coef_width - $pair_gap - $delay_width}]
set east_channel [expr {$core_width - $east_x - $wide_macro}]
if {$west_channel < 0.0 || $east_channel < $crossbar_channel} {
  utl::error FLW 904 [format "Core too narrow: row 1 west channel %.1f um, crossbar channel %.1f um" \
    $west_channel $east_channel]
}

set bands [expr {$core_height - $interface_depth - 3 * $tall_macro - $short_macro - $back_channel}]
set band2 [expr {$band2_share * $bands}]
set row_height 3.78

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set row4_y 0.0
set row3_y [snap [expr {$tall_macro + $band2}] $row_height]
set row2_y [snap [expr {$row3_y + $tall_macro + $back_channel}] $row_height]
set row1_y [snap [expr {$core_height - $interface_depth - $tall_macro}] $row_height]

# Placement
# R0 has the pins on the south edge, MX turns them north.
proc place {inst x y orient} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set west_x [expr {$core_x + [snap [expr {$trunk_x - $wide_macro}] 0.48]}]
set east_x [expr {$core_x + [snap $east_x 0.48]}]
set coef_x [expr {$core_x + [snap [expr {$west_channel + $delay_width + $pair_gap}] 0.48]}]
set delay_x [expr {$core_x + [snap $west_channel 0.48]}]
foreach row {1 2 3 4} {
  set row${row}_y [expr {$core_y + [set row${row}_y]}]
}

place $macro(delay) $delay_x $row1_y R0
place $macro(coef) $coef_x $row1_y R0
place $macro(state) $east_x $row1_y R0
place $macro(buffer_a) $west_x $row2_y MX
place $macro(buffer_b) $east_x $row2_y MX
place $macro(bank0) $west_x $row3_y R0
place $macro(bank1) $east_x $row3_y R0
place $macro(bank2) $west_x $row4_y MX
place $macro(bank3) $east_x $row4_y MX

# Back-to-back channel
# Nothing between rows 2 and 3 faces a pin, so cells are kept out of it.
create_blockage -region [list $west_x [expr {$row3_y + $tall_macro}] \
  [expr {$east_x + $wide_macro}] $row2_y]

# Pocket above the derotator state
# The 64x64 in row 1 is 54 um shorter than its neighbours, and cells placed
# above it reach band 1 only round the macro's ends: in place-4 the derotator
# logic that landed there ran 700 um of wire at global route and missed setup
# by 2 ns. The pocket is kept free of cells.
create_blockage -region [list $east_x [expr {$row1_y + $short_macro}] \
  [expr {$east_x + $wide_macro}] [expr {$row1_y + $tall_macro}]]

utl::info FLW 905 [format "Rows at y %.2f %.2f %.2f %.2f, trunk channel from x %.2f, crossbar channel %.1f um" \
  $row1_y $row2_y $row3_y $row4_y [expr {$west_x + $wide_macro}] $east_channel]
