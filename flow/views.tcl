# =============================================================================
# views.tcl: LEF abstract and Liberty models of the block
# =============================================================================

source flow/common.tcl

# WARP_VIEW is abstract, timing (one corner a session) or lef_check
set view     $::env(WARP_VIEW)
set database $::env(WARP_DB)
set out      $::env(WARP_OUT)
set run      [expr {[info exists ::env(WARP_RUN)] ? $::env(WARP_RUN) : ""}]

if {$view ni {abstract lef_check timing}} { utl::error FLW 67 "unknown view $view" }
if {![file readable $database]} { utl::error FLW 60 "cannot read $database" }
file mkdir $out/work
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# =============================================================================
# Abstract
# =============================================================================

set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set signal_pin_layers  {Metal2 Metal3 Metal4 Metal5}
set supply_pin_layer   TopMetal1
set chip_layers        {TopVia2 TopMetal2}

# Pin shapes by layer, in database units
set pin_shapes [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_shapes [[$box getTechLayer] getName] \
                [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Pin shapes grown by the spacing of their layer
proc pin_clearances {layer_name} {
    set spacing [[$::tech findLayer $layer_name] getSpacing]
    set holes {}
    if {[dict exists $::pin_shapes $layer_name]} {
        foreach shape [dict get $::pin_shapes $layer_name] {
            lassign $shape name x0 y0 x1 y1
            lappend holes [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                               [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
        }
    }
    return $holes
}

# Rectangles that cover the box less the holes, in vertical slabs. A slab
# is merged with its neighbour when both leave the same intervals free.
proc subtract_rects {box holes} {
    lassign $box x0 y0 x1 y1
    set xs [list $x0 $x1]
    set clipped {}
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        set hx0 [expr {max($hx0, $x0)}]
        set hy0 [expr {max($hy0, $y0)}]
        set hx1 [expr {min($hx1, $x1)}]
        set hy1 [expr {min($hy1, $y1)}]
        if {$hx0 >= $hx1 || $hy0 >= $hy1} continue
        lappend clipped [list $hx0 $hy0 $hx1 $hy1]
        lappend xs $hx0 $hx1
    }
    set xs [lsort -integer -unique $xs]

    set columns {}
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set cuts {}
        foreach hole $clipped {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 <= $left && $hx1 >= $right} { lappend cuts [list $hy0 $hy1] }
        }
        set free {}
        set y $y0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cut_bottom cut_top
            if {$cut_bottom > $y} { lappend free [list $y $cut_bottom] }
            set y [expr {max($y, $cut_top)}]
        }
        if {$y < $y1} { lappend free [list $y $y1] }
        if {[llength $columns] > 0 && [lindex $columns end 2] eq $free} {
            lset columns end 1 $right
        } else {
            lappend columns [list $left $right $free]
        }
    }

    set rects {}
    foreach column $columns {
        lassign $column left right free
        foreach interval $free {
            lappend rects [list $left [lindex $interval 0] $right [lindex $interval 1]]
        }
    }
    return $rects
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}]
}

if {$view eq "abstract"} {
    set raw $out/work/warp_raw.lef
    write_abstract_lef $raw

    # Antenna areas of every cell and macro pin
    set areas [dict create]
    foreach file [concat [list $cell_lef] $macro_lefs] {
        set stream [open $file]
        set master ""
        set pin ""
        while {[gets $stream line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
                set pin ""
            } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([\d.eE+-]+)} $line -> kind value]} {
                set key [list $master $pin $kind]
                set old [expr {[dict exists $areas $key] ? [dict get $areas $key] : 0.0}]
                dict set areas $key [expr {max($old, $value)}]
            }
        }
        close $stream
    }

    # Gate and diffusion area on each signal port's net
    set antenna [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set gate 0.0
        set diff 0.0
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[dict exists $areas [list $master $pin GATE]]} {
                    set gate [expr {$gate + [dict get $areas [list $master $pin GATE]]}]
                }
                if {[dict exists $areas [list $master $pin DIFF]]} {
                    set diff [expr {$diff + [dict get $areas [list $master $pin DIFF]]}]
                }
            }
        }
        dict set antenna [$bterm getName] [list $gate $diff]
    }

    # Pins of the tool's abstract, own obstructions
    set stream [open $raw]
    set lines [split [read $stream] \n]
    close $stream
    set lef [open $out/warp.lef w]
    puts $lef "# warp.lef: abstract of the warp block"
    puts $lef "# Generated by flow/views.tcl (make views) from OpenROAD write_abstract_lef."
    puts $lef "# Obstructions cover Metal1 to TopMetal1 except one spacing around each pin,"
    puts $lef "# and antenna areas are summed over the cells on each port's net."
    if {$run ne ""} { puts $lef "# Run: $run" }
    puts $lef "# Database: $database"
    set pin ""
    set skipping 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set skipping 1; continue }
        if {$skipping} {
            if {[regexp {^\s*END\s*$} $line]} { set skipping 0 }
            continue
        }
        if {[regexp {^\s*END\s+warp\s*$} $line]} break
        puts $lef $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {$pin ne "" && [regexp {^\s*USE\s+SIGNAL\s*;} $line] && [dict exists $antenna $pin]} {
            lassign [dict get $antenna $pin] gate diff
            if {$gate > 0} { puts $lef [format "    ANTENNAGATEAREA %.4f ;" $gate] }
            if {$diff > 0} { puts $lef [format "    ANTENNADIFFAREA %.4f ;" $diff] }
        }
    }
    puts $lef "  OBS"
    foreach layer $obstruction_layers {
        puts $lef "    LAYER $layer ;"
        foreach rect [subtract_rects $die_box [pin_clearances $layer]] {
            lassign $rect x0 y0 x1 y1
            puts $lef "      RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
        }
    }
    puts $lef "  END"
    puts $lef "END warp"
    puts $lef ""
    puts $lef "END LIBRARY"
    close $lef
}

# =============================================================================
# Abstract check
# =============================================================================

set lef_errors 0

proc lef_error {text} {
    incr ::lef_errors
    puts "LEF ERROR $text"
}

if {$view in {abstract lef_check}} {
    set file [expr {$view eq "abstract" ? "$out/warp.lef" : $::env(WARP_LEF)}]
    if {![file readable $file]} { utl::error FLW 66 "cannot read $file" }
    puts "abstract check: $file against $database"

    # Strict reading, so that a line of any other form is an error
    set stream [open $file]
    set number 0
    set context top
    set size {}
    set pins [dict create]
    set pin_rects [dict create]
    set obstructions {}
    set used_layers {}
    set pin ""
    set layer ""
    while {[gets $stream line] >= 0} {
        incr number
        set text [regsub -all {\s+} [string trim $line] " "]
        if {$text eq "" || [string index $text 0] eq "#"} continue
        set matched 1
        switch $context {
            top {
                if {[regexp {^(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;$} $text]} {
                } elseif {$text eq "UNITS"} { set context units
                } elseif {[regexp {^MACRO (\S+)$} $text]} { set context macro
                } elseif {$text eq "END LIBRARY"} { set context done
                } else { set matched 0 }
            }
            units {
                if {[regexp {^DATABASE MICRONS (\d+) ;$} $text]} {
                } elseif {$text eq "END UNITS"} { set context top
                } else { set matched 0 }
            }
            macro {
                if {[regexp {^(FOREIGN \S+ 0 0|CLASS BLOCK) ;$} $text]} {
                } elseif {[regexp {^SIZE (\S+) BY (\S+) ;$} $text -> width height]} {
                    set size [list $width $height]
                } elseif {[regexp {^PIN (\S+)$} $text -> pin]} {
                    dict set pins $pin [dict create direction "" use "" gate 0 diff 0]
                    dict set pin_rects $pin {}
                    set context pin
                } elseif {$text eq "OBS"} { set context obstruction
                } elseif {$text eq "END warp"} { set context top
                } else { set matched 0 }
            }
            pin {
                if {[regexp {^DIRECTION (\S+) ;$} $text -> value]} {
                    dict set pins $pin direction $value
                } elseif {[regexp {^USE (\S+) ;$} $text -> value]} {
                    dict set pins $pin use $value
                } elseif {[regexp {^ANTENNA(GATE|DIFF)AREA ([\d.]+) ;$} $text -> kind value]} {
                    dict set pins $pin [string tolower $kind] $value
                } elseif {$text eq "PORT"} { set context port
                } elseif {$text eq "END $pin"} { set context macro
                } else { set matched 0 }
            }
            port - obstruction {
                if {[regexp {^LAYER (\S+) ;$} $text -> layer]} {
                    lappend used_layers $layer
                } elseif {$layer ne "" && [regexp {^RECT (\S+) (\S+) (\S+) (\S+) ;$} $text -> x0 y0 x1 y1]} {
                    set rect [list $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                                  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
                    if {$context eq "port"} {
                        dict lappend pin_rects $pin $rect
                    } else {
                        lappend obstructions $rect
                    }
                } elseif {$text eq "END"} {
                    set context [expr {$context eq "port" ? "pin" : "macro"}]
                    set layer ""
                } else { set matched 0 }
            }
            default { set matched 0 }
        }
        if {!$matched} { lef_error "line $number not read: $text" }
    }
    close $stream
    if {$context ne "done"} { lef_error "file ends inside $context" }

    # Size
    lassign $die_box x0 y0 x1 y1
    set expected [list [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
    if {$x0 != 0 || $y0 != 0} { lef_error "die does not start at the origin" }
    if {[llength $size] != 2 || [format %.3f [lindex $size 0]] ne [lindex $expected 0]
        || [format %.3f [lindex $size 1]] ne [lindex $expected 1]} {
        lef_error "SIZE $size, database [join $expected { BY }]"
    }
    puts "size: [join $size { by }] um"

    # Pins against the ports
    set database_rects [dict create]
    foreach bterm [$block getBTerms] { dict set database_rects [$bterm getName] {} }
    dict for {layer shapes} $pin_shapes {
        foreach shape $shapes {
            lassign $shape name sx0 sy0 sx1 sy1
            dict lappend database_rects $name [list $layer $sx0 $sy0 $sx1 $sy1]
        }
    }
    set counts [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![dict exists $pins $name]} { lef_error "port $name has no pin"; continue }
        set pin [dict get $pins $name]
        set rects [dict get $pin_rects $name]
        set layers [lsort -unique [lmap rect $rects {lindex $rect 0}]]
        if {[llength $rects] == 0} { lef_error "pin $name has no shape" }
        if {[lsort $rects] ne [lsort [dict get $database_rects $name]]} {
            lef_error "pin $name shapes differ from the database"
        }
        set type [$bterm getSigType]
        if {$type in {POWER GROUND}} {
            if {[dict get $pin use] ne $type} { lef_error "pin $name is USE [dict get $pin use], not $type" }
            if {$layers ne [list $supply_pin_layer]} { lef_error "supply pin $name on $layers" }
            dict incr counts $type [llength $rects]
        } else {
            set direction [string toupper [$bterm getIoType]]
            if {[dict get $pin direction] ne $direction} {
                lef_error "pin $name is [dict get $pin direction], port is $direction"
            }
            foreach layer $layers {
                if {$layer ni $signal_pin_layers} { lef_error "signal pin $name on $layer" }
                dict incr counts $layer
            }
            set area [dict get $pin [expr {$direction eq "INPUT" ? "gate" : "diff"}]]
            if {$area <= 0} { lef_error "pin $name has no antenna area" }
        }
    }
    foreach name [dict keys $pins] {
        if {[$block findBTerm $name] eq "NULL"} { lef_error "pin $name is no port" }
    }
    puts "pins: [dict size $pins] ([join [lmap {key value} $counts {format {%s %d} $key $value}] {, }])"

    # Chip layers
    foreach layer $chip_layers {
        if {$layer in $used_layers} { lef_error "$layer is used in the abstract" }
    }

    # Obstructions cover each layer less the pin clearances, never a pin
    set die_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    foreach layer $obstruction_layers {
        set rects {}
        foreach rect $obstructions {
            if {[lindex $rect 0] eq $layer} { lappend rects [lrange $rect 1 end] }
        }
        set area 0.0
        foreach rect $rects {
            lassign $rect rx0 ry0 rx1 ry1
            set area [expr {$area + double($rx1 - $rx0) * ($ry1 - $ry0)}]
        }
        set overlaps 0
        for {set i 0} {$i < [llength $rects]} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $rects]} {incr j} {
                if {[overlap [lindex $rects $i] [lindex $rects $j]] > 0} { incr overlaps }
            }
        }
        if {$overlaps > 0} { lef_error "$layer has $overlaps overlapping obstructions" }
        set clearance 0.0
        foreach hole [pin_clearances $layer] {
            set clearance [expr {$clearance + [overlap $hole $die_box]}]
        }
        set over_pins 0
        if {[dict exists $pin_shapes $layer]} {
            foreach shape [dict get $pin_shapes $layer] {
                foreach rect $rects {
                    if {[overlap [lrange $shape 1 end] $rect] > 0} { incr over_pins }
                }
            }
        }
        if {$over_pins > 0} { lef_error "$layer obstructions cover pins $over_pins times" }
        set covered [expr {100.0 * $area / $die_area}]
        if {$area + $clearance < $die_area * 0.999999} {
            lef_error [format "%s obstructions cover %.2f%% of the block" $layer $covered]
        }
        puts [format "obstruction %-9s %5d rectangles, %6.2f%% of the block" $layer [llength $rects] $covered]
    }

    puts "abstract check: $lef_errors errors"
    exit [expr {$lef_errors > 0}]
}

# =============================================================================
# Timing model
# =============================================================================

set corner $::env(WARP_CORNER)
set spef   $::env(WARP_SPEF)
if {![file readable $spef]} { utl::error FLW 61 "cannot read $spef" }

define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach lib $macro_libs($corner) { read_liberty -corner $corner $lib }
set ::clock_tree_built 1

# write_timing_model counts an input's driving cell into every arc from
# that input and the clock, so the model is written from func.sdc without
# set_driving_cell.
set stream [open constraints/func.sdc]
set sdc_lines [split [read $stream] \n]
close $stream
set model_sdc $out/work/func_model_$corner.sdc
set stream [open $model_sdc w]
set dropped 0
foreach line $sdc_lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} { incr dropped; continue }
    puts $stream $line
}
close $stream
if {$dropped == 0} { utl::error FLW 62 "no set_driving_cell found in constraints/func.sdc" }
read_sdc $model_sdc
read_spef $spef

if {![regexp {_((slow|fast|typ)_[^_/]+_[^_/.]+)\.lib$} $cell_lib($corner) -> pvt]} {
    utl::error FLW 63 "no corner name in $cell_lib($corner)"
}
set library warp_$pvt
set raw $out/work/$library.lib
write_timing_model -scene $corner -library_name $library -cell_name warp $raw

set stream [open $raw]
set model [read $stream]
close $stream

# write_timing_model gives the supplies as signal inputs. They become
# pg_pins with a voltage map, as in the kit's SRAM models.
if {![regexp {nom_voltage\s*:\s*([\d.]+);} $model -> voltage]} {
    utl::error FLW 64 "no nom_voltage in $raw"
}
set maps "nom_voltage                    : $voltage;\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);"
set changes [regsub {nom_voltage\s*:\s*[\d.]+;} $model $maps model]
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}"
    set group "pg_pin($supply) {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
    incr changes [regsub $pattern $model $group model]
}
if {$changes != 3} { utl::error FLW 65 "supply pins of $raw not as expected" }

# write_timing_model gives the timing groups of a pin in an order that
# changes from one session to the next (route-09: rst_mem_n's clk_mem and
# clk_cfg checks swapped between two runs on the same database, so
# sign-off's rebuilt check failed). Each run of consecutive timing groups
# is sorted by related pin, timing type and text.
proc sort_timing_groups {model} {
    set out {}
    set run {}
    set group {}
    set indent ""
    foreach line [split $model \n] {
        if {$group ne ""} {
            lappend group $line
            if {$line eq "$indent\}"} {
                set text [join $group \n]
                if {![regexp {related_pin\s*:\s*"([^"]*)"} $text -> related]} { set related "" }
                if {![regexp {timing_type\s*:\s*([A-Za-z_]+)} $text -> type]} { set type "" }
                lappend run [list $related $type $text]
                set group {}
            }
            continue
        }
        if {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
            set group [list $line]
            continue
        }
        foreach item [lsort -index 0 [lsort -index 1 [lsort -index 2 $run]]] { lappend out [lindex $item 2] }
        set run {}
        lappend out $line
    }
    if {$group ne ""} { utl::error FLW 66 "unterminated timing group in the timing model" }
    foreach item [lsort -index 0 [lsort -index 1 [lsort -index 2 $run]]] { lappend out [lindex $item 2] }
    return [join $out \n]
}
set sorted [sort_timing_groups $model]
if {[string length $sorted] != [string length $model]} {
    utl::error FLW 67 "sorting the timing groups changed the length of the model"
}
set model $sorted
set stream [open $out/$library.lib w]
puts $stream "/*"
puts $stream " * $library.lib: timing model of the warp block, func mode"
puts $stream " * Generated by flow/views.tcl (make views) with OpenROAD write_timing_model."
if {$run ne ""} { puts $stream " * Run: $run" }
puts $stream " * Database: $database"
puts $stream " * Parasitics: $spef"
puts $stream " * Constraints: constraints/func.sdc without set_driving_cell"
puts $stream " *"
puts $stream " * clk_mem and clk_cfg are the clock pins. clk_pix and clk_mesh are made in"
puts $stream " * the block from clk_mem, divided by 2 and by 4 with their rising edges on"
puts $stream " * clk_mem rising edges, and no port is timed on them. clk_cfg is"
puts $stream " * asynchronous to clk_mem."
puts $stream " *"
puts $stream " * The block's clock insertion is held in the clock pins' clock tree path"
puts $stream " * arcs, and OpenSTA adds it to the clock-to-output arcs only when the clock"
puts $stream " * is propagated. The minimum clock tree path of clk_mem is the clock pin of"
puts $stream " * the divider flops at the root. The arcs carry no on-chip variation derate"
puts $stream " * and no clock uncertainty, and the input checks are taken at an ideal input"
puts $stream " * transition."
puts $stream " */"
puts -nonewline $stream $model
close $stream
puts "timing model: $out/$library.lib"
