# ==============================================================================
# floorplan.tcl    Outline, macros, rows and pins of tnr
# ==============================================================================

source flow/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_timing_views
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
read_constraints
check_endpoints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [[ord::get_db] getLibs] 0] findSite $::env(SITE)]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set macros {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area   [expr {($cell_area + $macro_area) / $start_utilization}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width  [expr {round($core_area / $core_height / $site_width) * $site_width}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
          $cell_area $macro_area $core_width $core_height]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $::env(SITE) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(KIT_TRACKS)

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Macro corners snap down to 0.432 um across and 2.16 um up, common multiples of the site, row and M4/M5 track pitches.
proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }

proc macros_named {pattern} {
    set found {}
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc put_macro {inst x y orientation} {
    lassign $::macro_grid grid_x grid_y
    place_macro -macro_name [$inst getName] -orientation $orientation \
        -location [list [snap [expr {$::core_margin + $x}] $grid_x] [snap [expr {$::core_margin + $y}] $grid_y]]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

set input_buffers  [macros_named *u_input*]
set window_rams    [macros_named *u_window*]
set history_banks  [macros_named *u_history*]

# Stacked macros stand a gap apart: abutted, the lowest pin of the upper one can't be reached on M4 beside the
# lower one's obstruction.
# Input buffers: stacked against the north-west corner, pins facing east
set y [expr {$core_height + $macro_gap}]
foreach inst $input_buffers {
    lassign [macro_size $inst] width height
    set y [expr {$y - $macro_gap - $height}]
    put_macro $inst 0 $y MY
}
set input_stack_bottom $y

# Window SRAMs: above the south strip, pins facing each other across the read channel
lassign [macro_size [lindex $window_rams 0]] window_width window_height
put_macro [lindex $window_rams 0] $west_channel $south_strip MY
put_macro [lindex $window_rams 1] [expr {$west_channel + $window_width + $window_channel}] $south_strip R0

# History banks: two columns at the south-east, pins facing the channel between them
lassign [macro_size [lindex $history_banks 0]] bank_width bank_height
set east_column [expr {$core_width - $bank_width}]
set west_column [expr {$east_column - $history_channel - $bank_width}]
set east_count  [expr {([llength $history_banks] + 1) / 2}]
foreach inst $history_banks index [lsearch -all $history_banks *] {
    if {$index < $east_count} {
        put_macro $inst $east_column [expr {$south_strip + $index * ($bank_height + $macro_gap)}] R0
    } else {
        put_macro $inst $west_column [expr {$south_strip + ($index - $east_count) * ($bank_height + $macro_gap)}] MY
    }
}
set history_top [expr {$south_strip + $east_count * ($bank_height + $macro_gap) - $macro_gap}]

foreach inst $macros { $inst setPlacementStatus FIRM }
check_macros

# ------------------------------------------------------------------------------
# Rows, halos and keep-outs
# ------------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# The channels in front of the macro pins keep room for hold buffers on every SRAM input.
proc keep_out {x1 y1 x2 y2} {
    set m $::core_margin
    create_blockage -region [list [expr {$m + $x1}] [expr {$m + $y1}] [expr {$m + $x2}] [expr {$m + $y2}]] \
        -max_density [expr {round($::channel_density * 100)}]
}
lassign [macro_size [lindex $input_buffers 0]] buffer_width
keep_out $buffer_width $input_stack_bottom [expr {$buffer_width + $west_channel}] $core_height
keep_out [expr {$west_channel + $window_width}] $south_strip \
    [expr {$west_channel + $window_width + $window_channel}] [expr {$south_strip + $window_height}]
keep_out [expr {$west_column + $bank_width}] $south_strip $east_column $history_top

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each group is spread evenly over its stretch of edge, bits in order, alternating between the edge's two layers.
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
        lappend found {*}[lsort -dictionary $names]
    }
    return $found
}

proc spread_pins {patterns edge from to} {
    set names [ports_matching $patterns]
    set step  [expr {($to - $from) / [llength $names]}]
    set layers [expr {$edge in {west east} ? {M4 M6} : {M5 M7}}]
    foreach name $names index [lsearch -all $names *] {
        set along [expr {$::core_margin + $from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $::die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $::die_height] }
        }
        place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] -location $location -force_to_die_boundary
    }
}

set window_end [expr {$west_channel + 2 * $window_width + $window_channel}]

spread_pins {in_valid in_ready in_pixel*}             west  $south_strip [expr {$input_stack_bottom - $macro_halo}]
spread_pins {win_valid win_ready win_data*}           south $west_channel $window_end
spread_pins {hist_valid hist_ready hist_data*}        south $west_column $core_width
spread_pins {out_valid out_data*}                     east  [expr {$history_top + $macro_halo}] $core_height
spread_pins {scan_en scan_in* scan_out*}              north [expr {0.15 * $core_width}] [expr {0.45 * $core_width}]
spread_pins {clk rst_n pclk presetn}                  north [expr {0.47 * $core_width}] [expr {0.53 * $core_width}]
spread_pins {psel penable pwrite paddr* pwdata* prdata* pready pslverr} \
                                                      north [expr {0.55 * $core_width}] [expr {0.90 * $core_width}]

save_stage floorplan
