# nerite_htf floorplan plan

# Sourced by the floorplan scripts, and run by tclsh from config.mk, where
# "tclsh floorplan_plan.tcl die|core TILE_LEF SRAM_LEF" prints the outline.

namespace eval plan {
  variable site 0.48
  variable row 3.78
  variable margin_x 9.60
  variable margin_y 11.34
  # Narrowest west strip, for the feeder's cells
  variable feeder 120.0
  # Ten rows, the most within the 40 um limit
  variable channel [expr {10 * 3.78}]
  variable south 71.82
  # Metal2 and Metal4 run north, Metal3 and Metal5 east
  variable vertical_pitch 0.48
  variable horizontal_pitch 0.42
  # Share of a strip's tracks that its through wires may take
  variable track_share 0.5
  # Vertical layers that a strip's through wires can use: Metal4 whole and
  # a third of Metal2, whose tracks the rows' pins and rails take (the
  # global router derated Metal2 by 68% at the top, run R13)
  variable vertical_layers 1.33
  # trk_valid, trk_first and trk_data, on the notch's west edge
  variable track_pins 66
  # The trunk runs at double width and spacing
  variable trunk_tracks 3
  variable notch_share 0.4
}

# Read a macro's size and its signal pins' first shapes from a LEF
proc plan::lef_macro {file name} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set inside 0
  set pin ""
  set pins {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {!$inside} {
      set inside [expr {$key eq "MACRO" && [lindex $words 1] eq $name}]
      continue
    }
    switch -- $key {
      SIZE { lassign [lrange $words 1 3] width -> height }
      PIN { set pin [lindex $words 1] }
      USE { if {[lindex $words 1] in {POWER GROUND}} { set pin "" } }
      RECT {
        if {$pin ne "" && ![dict exists $pins $pin]} {
          lassign [lrange $words 1 4] x0 y0 x1 y1
          dict set pins $pin [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        }
      }
      OBS { set pin "" }
      END { if {[lindex $words 1] eq $name} break }
    }
  }
  if {![info exists width]} {
    error "plan: no macro $name in $file"
  }
  return [dict create width $width height $height pins $pins]
}

# Edge of the macro that a pin lies on
proc plan::pin_edge {macro pin} {
  lassign [dict get $macro pins $pin] x y
  set width [dict get $macro width]
  set height [dict get $macro height]
  set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set edge west
  set best $x
  foreach {name distance} $distances {
    if {$distance < $best} {
      set edge $name
      set best $distance
    }
  }
  return $edge
}

proc plan::snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Wires along the east strip and the sizes that follow from them
# Candidate buses run from each tile to its stage: tile 0 south to the
# merge at tile 1, tile 3 north to the merge at tile 2, and the merge of
# tiles 2 and 3 north to the final merge at the notch corner. The
# wraparound links and the trunk run the whole height, and every tile's
# east-edge control pins are fed from the south strip.
proc plan::sizes {tile sram} {
  variable site
  variable row
  variable margin_x
  variable margin_y
  variable feeder
  variable channel
  variable south
  variable vertical_pitch
  variable horizontal_pitch
  variable track_share
  variable vertical_layers
  variable track_pins
  variable trunk_tracks
  variable notch_share

  set cand 0
  set wrap 0
  set control 0
  set window 0
  foreach pin [dict keys [dict get $tile pins]] {
    set edge [pin_edge $tile $pin]
    if {[string match win_hits* $pin]} {
      incr window
    }
    if {[string match cand_data* $pin]} {
      incr cand
    } elseif {[string match halo_* $pin] && $edge eq "north"} {
      incr wrap
    } elseif {$edge eq "east" && $pin ne "trg_clk"} {
      incr control
    }
  }
  if {!$cand || !$wrap} {
    error "plan: tile view has $cand candidate and $wrap north halo pins"
  }

  # The notch's corner lies beside tile 1's candidate pins, and about half
  # of them, all of tile 0's and every track pin's wire pass it in the
  # strip on their way to the sorter's stages under the notch.
  set cuts [dict create \
    notch [expr {$cand + $cand / 2 + $wrap + 2 * $control + $track_pins + $trunk_tracks}] \
    tile0_tile1 [expr {$cand + $wrap + $control + $track_pins / 2 + $trunk_tracks}] \
    tile1_tile2 [expr {$cand + $wrap + 2 * $control + $trunk_tracks}] \
    tile2_tile3 [expr {$cand + $wrap + 3 * $control + $trunk_tracks}] \
    tile3_south [expr {$wrap + 4 * $control + $trunk_tracks}]]
  set wires 0
  dict for {cut count} $cuts {
    set wires [expr {max($wires, $count)}]
  }

  # Wires along the west strip
  # Each tile's window reaches 27 columns past its own 32 on either side,
  # so at every tile edge about half of each tile's outer window bits run
  # from the feeder's input registers to the tile, the wrap of tile 0 and
  # tile 3 the whole height, and each root gate's enable gathers its whole
  # window along the strip as well (run R13: vertical overflow there with
  # the strip at 120 um).
  set outer [expr {$window - 32}]
  set west_wires [expr {2 * (4 * $outer / 2 + $outer / 2)}]
  set west_tracks [expr {int(ceil($west_wires / $track_share))}]
  set west [snap_up [expr {max($feeder, $west_tracks * $vertical_pitch / $vertical_layers)}] $site]

  # Vertical layers in the east strip, two horizontal ones in the north strip
  set east_tracks [expr {int(ceil($wires / $track_share))}]
  set east [snap_up [expr {$east_tracks * $vertical_pitch / $vertical_layers}] $site]
  set north_tracks [expr {int(ceil($wrap / $track_share))}]
  set north [snap_up [expr {max($channel, $north_tracks * $horizontal_pitch / 2.0)}] $row]

  set tile_width [dict get $tile width]
  set tile_height [dict get $tile height]
  set core_notch_x [expr {$margin_x + $west + $tile_width + $east}]
  set notch_x [expr {$core_notch_x + $margin_x}]
  set die_width [snap_up [expr {$notch_x / (1.0 - $notch_share)}] $site]
  set sram_width [dict get $sram width]
  if {$die_width - $notch_x < $sram_width + 2 * $margin_x} {
    error "plan: the notch ($die_width - $notch_x um) is narrower than an SRAM"
  }
  set core_height [expr {$south + 4 * $tile_height + 3 * $channel + $north}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set notch_y [expr {$margin_y + [snap_up [expr {(1.0 - $notch_share) * $die_height - $margin_y}] $row]}]

  return [dict create cuts $cuts wires $wires cand $cand wrap $wrap control $control \
    window $window west_wires $west_wires west_tracks $west_tracks \
    east_tracks $east_tracks east $east north_tracks $north_tracks north $north \
    channel $channel south $south feeder $west \
    die_width $die_width die_height $die_height notch_x $notch_x notch_y $notch_y \
    margin_x $margin_x margin_y $margin_y]
}

# Die and core polygons, as DIE_AREA and CORE_AREA take them
proc plan::outline {sizes kind} {
  set w [dict get $sizes die_width]
  set h [dict get $sizes die_height]
  set nx [dict get $sizes notch_x]
  set ny [dict get $sizes notch_y]
  if {$kind eq "die"} {
    set points [list 0 0 $w 0 $w $ny $nx $ny $nx $h 0 $h]
  } else {
    set mx [dict get $sizes margin_x]
    set my [dict get $sizes margin_y]
    set points [list $mx $my [expr {$w - $mx}] $my [expr {$w - $mx}] [expr {$ny - $my}] \
      [expr {$nx - $mx}] [expr {$ny - $my}] [expr {$nx - $mx}] [expr {$h - $my}] $mx [expr {$h - $my}]]
  }
  return [join [lmap value $points {format %.2f $value}]]
}

# Print the outline for config.mk
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  lassign $argv kind tile_lef sram_lef
  set tile [plan::lef_macro $tile_lef htf_tile]
  set sram [plan::lef_macro $sram_lef RM_IHPSG13_1P_512x64_c2_bm_bist]
  puts [plan::outline [plan::sizes $tile $sram] $kind]
}
