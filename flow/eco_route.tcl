# ============================================================================
# eco_route.tcl -- detailed route of the nets an ECO opened
# ============================================================================
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
set stage_start [clock seconds]

read_libraries
read_db $::env(ECO_ROUTE_DB)
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set output $::env(ECO_ROUTE_OUTPUT)
set tag    $::env(ECO_ROUTE_TAG)

# ---- Nets to route -----------------------------------------------------------
set opened {}
foreach name [split [exec cat $::env(ECO_ROUTE_NETS)] \n] {
  if {$name ne ""} {
    dict set opened $name 1
  }
}

# ============================================================================
# Held wires
# ============================================================================
# The router walks the whole die in its first passes, routes every wired
# net again, and stops where an old wire meets a pin whose access point
# moved (DRT-1231). A special net is only a fixed shape to it, so every net
# that keeps its wire is made special for the route, with its shapes as
# special wires. The router neither reads nor writes the dbWire of a special
# net, so each held wire comes back exactly as it was.
proc hold_box {swire layer x0 y0 x1 y1} {
  # The router reads a special box as a centre line and a width, which must
  # be even, so a patch with both sides odd is held 1 nm wider
  set size_x [expr {$x1 - $x0}]
  set size_y [expr {$y1 - $y0}]
  if {$size_x <= 0 || $size_y <= 0} {
    return
  }
  if {$size_x % 2 == 1 && $size_y % 2 == 1} {
    if {$size_x < $size_y} {
      incr x1
      incr size_x
    } else {
      incr y1
      incr size_y
    }
  }
  if {$size_y % 2 == 1 || ($size_x % 2 == 0 && $size_x < $size_y)} {
    set direction 2
  } else {
    set direction 1
  }
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE $direction
}

proc hold_net {net} {
  set wire  [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]

  # Segments and vias
  set paths [odb::new_dbWirePathItr]
  set path  [odb::new_dbWirePath]
  set item  [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        hold_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }

  # Patches, which the path iterator leaves out
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set x 0
  set y 0
  while {1} {
    set code [$decoder next]
    if {$code == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$code == $odb::dbWireDecoder_PATH || $code == $odb::dbWireDecoder_JUNCTION
        || $code == $odb::dbWireDecoder_SHORT || $code == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
    } elseif {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$code == $odb::dbWireDecoder_TECH_VIA || $code == $odb::dbWireDecoder_VIA} {
      set via [expr {$code == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [$via getBottomLayer]
      set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
    } elseif {$code == $odb::dbWireDecoder_RECT} {
      # The offsets sit in the RECT entry and the three after it, since the
      # decoder cannot return them to Tcl
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] left bottom right top
      hold_box $swire $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
    }
  }
  odb::delete_dbWireDecoder $decoder
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $item
  $net setSpecial
}

proc hold_nets {opened} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $opened [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    # The router reads the guides of a special net too, and stops on them
    # (DRT-0218), so they are kept aside
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    dict set held [$net getName] [list $net [$net getWire] [[$net getWire] count] $guides]
    hold_net $net

    # The router's write-back destroys the wire of every net, special ones
    # too, so each held wire is detached from its net until the route ends
    [$net getWire] detach
  }
  return $held
}

proc release_nets {held} {
  set changed 0
  set written 0
  dict for {name entry} $held {
    lassign $entry net wire count guides
    if {[$net getWire] ne "NULL"} {
      incr written
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
    foreach entry $guides {
      lassign $entry layer via_layer x0 y0 x1 y1 congested jumper connected
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
    if {[$net getWire] ne $wire || [$wire count] != $count} {
      incr changed
    }
  }
  if {$written > 0} {
    puts "Wires written by the router on held nets, dropped: $written"
  }
  if {$changed > 0} {
    error "$changed held wires changed in the ECO route"
  }
}

proc drc_markers {report} {
  if {![file exists $report]} {
    return {}
  }
  set markers {}
  set channel [open $report]
  set type ""
  set sources {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list $type $sources \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    }
  }
  close $channel
  return $markers
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# ---- Pin access --------------------------------------------------------------
# The router computes pin access afresh for every cell, and then writes it
# over the catalog of the first route, whose entries the new and moved cells
# lack. Writing over that mixed catalog crashes the router (a segmentation
# fault in dbITerm::setAccessPoint), so the old one is cleared first.
set slots 0
foreach inst [$block getInsts] {
  set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
  $inst setPinAccessIdx -1
}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    for {set slot 0} {$slot < $slots} {incr slot} {
      $master clearPinAccess $slot
    }
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

# ============================================================================
# Rounds
# ============================================================================
# A net of a marker or of a pin without access point is opened for the next
# round, held or not. A marker against a held wire cannot clear within its
# round, so each round stops after a few of the router's passes.
set rounds     [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 3}]
set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 8}]
set routed $opened
set route_start [clock seconds]
for {set round 1} {1} {incr round} {
  set held [hold_nets $opened]
  puts "ECO route round $round: [dict size $opened] nets to route, [dict size $held] nets held"

  # Route
  set drc_report $reports/eco_${tag}_drc_$round.rpt
  file delete -force $drc_report
  set round_start [clock seconds]
  set command [list detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1]
  set route_output ""
  set failed [catch {tee -variable route_output $command} message]
  release_nets $held
  set markers [drc_markers $drc_report]
  set seconds [expr {[clock seconds] - $round_start}]
  if {$failed} {
    puts "ECO route round $round stopped after $seconds s: $message"
  } else {
    puts "ECO route round $round: [llength $markers] markers after $seconds s"
  }
  if {!$failed && [llength $markers] == 0} {
    break
  }
  if {$round >= $rounds} {
    error "ECO route left [llength $markers] markers after $round rounds, see $drc_report"
  }

  # Nets for the next round
  set opened {}
  foreach marker $markers {
    foreach source [lindex $marker 1] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
          dict set opened $name $net
        }
      }
    }
  }
  foreach {-> pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_output] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst ne "NULL"} {
      foreach net [signal_nets $inst] {
        dict set opened [$net getName] $net
      }
    }
  }
  if {[dict size $opened] == 0} {
    error "ECO route round $round left no net to open: $message"
  }
  dict for {name net} $opened {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed $name 1
  }
}
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO route"
}

puts "ECO route: [dict size $routed] nets routed in [expr {[clock seconds] - $route_start}] s"

# ============================================================================
# Fill
# ============================================================================
filler_placement $fill_cells
check_placement -verbose -report_file_name $reports/eco_${tag}_placement.rpt
global_connect
check_supply_pins eco_$tag
write_db $output
puts "Stage time [expr {[clock seconds] - $stage_start}] s"
