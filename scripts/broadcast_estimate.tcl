# Dispatch broadcast trees

proc fail {message} {
  puts "estimate: FAIL $message"
  exit 1
}

proc need_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  foreach path $::env($variable) {
    if {![file readable $path]} {
      fail "$variable names $path, which cannot be read"
    }
  }
  return $::env($variable)
}

set lefs [need_file ESTIMATE_LEFS]
set libs [need_file ESTIMATE_LIBS]
set def [need_file ESTIMATE_DEF]
set spef [need_file ESTIMATE_SPEF]
set activity_file [need_file ESTIMATE_ACTIVITY]
if {![info exists ::env(ESTIMATE_OUTPUT)]} {
  fail "ESTIMATE_OUTPUT is not set"
}

# Read the kit, the tile and the layout
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
puts "estimate: reading $def"
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the wires at the power corner
puts "estimate: reading $spef"
if {[catch {read_spef $spef} message]} {
  fail "$spef cannot be read: $message"
}
set scene [sta::cmd_scene]

# Read the activity, one toggle rate and duty a pin, ahead of the loop that applies it
puts "estimate: reading $activity_file"
set stream [open $activity_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
    set activity([string map {\\ {}} $name]) [list $rate $duty]
  } elseif {[string match "foreach *" $line]} {
    break
  } else {
    fail "$activity_file has a line that cannot be parsed: $line"
  }
}
close $stream
if {![info exists activity(clk)]} {
  fail "$activity_file has no activity for clk"
}

# Cut the strip at the tiles' columns
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set lefts {}
set rights {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend lefts [expr {[$box xMin] / double($dbu)}]
    lappend rights [expr {[$box xMax] / double($dbu)}]
  }
}
set lefts [lsort -real -unique $lefts]
set rights [lsort -real -unique $rights]
if {[llength $lefts] != 4 || [llength $rights] != 4} {
  fail "the tiles do not stand in four columns"
}
set cuts [list [expr {([lindex $rights 0] + [lindex $lefts 1]) / 2.0}] $middle \
  [expr {([lindex $rights 2] + [lindex $lefts 3]) / 2.0}]]

proc column {x} {
  set index 0
  foreach cut $::cuts {
    if {$x >= $cut} { incr index }
  }
  return $index
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pin_rate {iterm} {
  set key "[plain [[$iterm getInst] getName]].[[$iterm getMTerm] getName]"
  if {![info exists ::activity($key)]} {
    fail "pin $key has no activity"
  }
  return $::activity($key)
}

set pin_caps [dict create]
proc pin_cap {iterm} {
  set inst [$iterm getInst]
  set key "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::pin_caps $key]} {
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || [$pin liberty_port] eq "NULL"} {
      fail "pin $key has no Liberty port"
    }
    dict set ::pin_caps $key [expr {[[$pin liberty_port] capacitance NULL max] * 1e15}]
  }
  return [dict get $::pin_caps $key]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Find the halves whose lanes or tiles a load serves, at the first level of logic that reaches any
set served [dict create]
proc served_half {start} {
  if {[dict exists $::served $start]} {
    return [dict get $::served $start]
  }
  set halves {}
  set front [list $start]
  set seen [dict create $start 1]
  for {set level 0} {$level < 16 && [llength $halves] == 0 && [llength $front]} {incr level} {
    set next {}
    foreach inst $front {
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach iterm [[$out getNet] getITerms] {
          if {[$iterm isOutputSignal]} continue
          set load [$iterm getInst]
          set name [plain [$load getName]]
          if {[regexp {^lane\[(\d)\]\.} $name -> tile] || [regexp {^u_tile_(\d)$} $name -> tile]} {
            lappend halves [expr {$tile >= 4 ? "west" : "east"}]
          } elseif {![dict exists $seen $load] && ![regexp {^(S?DFF|ASYNC)} [[$load getMaster] getName]]} {
            dict set seen $load 1
            lappend next $load
          }
        }
      }
    }
    set front $next
  }
  set halves [lsort -unique $halves]
  set half [expr {[llength $halves] == 1 ? [lindex $halves 0] : "shared"}]
  dict set ::served $start $half
  return $half
}

# Sum the loads of one half: count, pins, centroid, span and the spurs from the centroid's row
proc half_fields {prefix points} {
  set count [llength $points]
  if {$count == 0} {
    return [list $prefix.loads=0 $prefix.pin=0 $prefix.x=0 $prefix.y=0 $prefix.xmin=0 $prefix.xmax=0 $prefix.spur=0 $prefix.star=0]
  }
  set pin 0.0
  set xsum 0.0
  set ysum 0.0
  set xmin 1e9
  set xmax -1e9
  foreach point $points {
    lassign $point x y cap
    set pin [expr {$pin + $cap}]
    set xsum [expr {$xsum + $x}]
    set ysum [expr {$ysum + $y}]
    set xmin [expr {min($xmin, $x)}]
    set xmax [expr {max($xmax, $x)}]
  }
  set xmean [expr {$xsum / $count}]
  set ymean [expr {$ysum / $count}]
  set spur 0.0
  set star 0.0
  foreach point $points {
    lassign $point x y
    set spur [expr {$spur + abs($y - $ymean)}]
    set star [expr {$star + abs($y - $ymean) + abs($x - $xmean)}]
  }
  return [list $prefix.loads=$count $prefix.pin=[format %.6g $pin] $prefix.x=[format %.6g $xmean] \
    $prefix.y=[format %.6g $ymean] $prefix.xmin=$xmin $prefix.xmax=$xmax $prefix.spur=[format %.6g $spur] \
    $prefix.star=[format %.6g $star]]
}

# Split a net's routed length by column
proc wire_lengths {net} {
  set lengths [dict create 0 0.0 1 0.0 2 0.0 3 0.0]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} continue
      set x0 [expr {[$shape xMin] / double($::dbu)}]
      set x1 [expr {[$shape xMax] / double($::dbu)}]
      set y0 [expr {[$shape yMin] / double($::dbu)}]
      set y1 [expr {[$shape yMax] / double($::dbu)}]
      if {$x1 - $x0 >= $y1 - $y0} {
        # Cut a horizontal segment at every column edge it crosses
        set start $x0
        foreach cut [concat $::cuts [list $x1]] {
          if {$cut <= $start} continue
          set stop [expr {min($cut, $x1)}]
          dict set lengths [column $start] [expr {[dict get $lengths [column $start]] + $stop - $start}]
          set start $stop
          if {$start >= $x1} break
        }
      } else {
        set length [expr {$y1 - $y0}]
        set index [column [expr {($x0 + $x1) / 2.0}]]
        dict set lengths $index [expr {[dict get $lengths $index] + $length}]
      }
    }
  }
  return $lengths
}

# Find the dispatch register
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_dispatch\.op\\?\[(\d+)\\?\]\$_DFF_P_$} [$inst getName] -> index]} {
    if {$index % 80 < 72} {
      lappend registers [list $index $inst]
    }
  }
}
if {[llength $registers] == 0} {
  fail "no bit of u_dispatch.op is in $def"
}
set registers [lsort -integer -index 0 $registers]
puts "estimate: [llength $registers] word bits of u_dispatch.op"

set output [open $::env(ESTIMATE_OUTPUT) w]
puts $output "die $middle [join $cuts { }]"
set wire_total 0.0
set ohms_total 0.0
set length_total 0.0
set count 0

foreach entry $registers {
  lassign $entry index register
  set slot [expr {$index / 80}]
  set bit [expr {$index % 80}]
  set root ""
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set root $iterm
    }
  }
  if {$root eq ""} {
    fail "register [plain [$register getName]] drives no net"
  }
  lassign [pin_rate $root] rate duty

  # Walk the tree through its buffers and inverters
  foreach name {buffers wire pin_buffer pin_load loads wire_sw pin_sw length} {
    foreach part {0 1 2 3} { set sum($name,$part) 0.0 }
  }
  set points [dict create all {} west {} east {} shared {}]
  set queue [list $root]
  set tree_nets 0
  while {[llength $queue]} {
    set feed [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$feed getNet]
    set net_rate [lindex [pin_rate $feed] 0]
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
      fail "net [plain [$net getName]] is not in the timing graph"
    }
    incr tree_nets
    set wire_cap [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
    set lengths [wire_lengths $net]
    set length [expr {[dict get $lengths 0] + [dict get $lengths 1] + [dict get $lengths 2] + [dict get $lengths 3]}]
    if {$wire_cap > 0 && $length <= 0} {
      fail "net [plain [$net getName]] has wire capacitance but no routed wire"
    }
    if {$wire_cap <= 0 && $length > 0} {
      fail "net [plain [$net getName]] is routed but has no parasitics in $spef"
    }
    set wire_total [expr {$wire_total + $wire_cap}]
    set ohms_total [expr {$ohms_total + [rsz::sum_parasitic_network_resist $sta_net]}]
    set length_total [expr {$length_total + $length}]
    foreach part {0 1 2 3} {
      set share [expr {$length > 0 ? [dict get $lengths $part] / $length : 0.25}]
      set sum(wire,$part) [expr {$sum(wire,$part) + $wire_cap * $share}]
      set sum(wire_sw,$part) [expr {$sum(wire_sw,$part) + $wire_cap * $share * $net_rate}]
      set sum(length,$part) [expr {$sum(length,$part) + [dict get $lengths $part]}]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set part [column $x]
      set cap [pin_cap $iterm]
      set sum(pin_sw,$part) [expr {$sum(pin_sw,$part) + $cap * $net_rate}]
      if {[is_buffer $inst]} {
        set sum(buffers,$part) [expr {$sum(buffers,$part) + 1}]
        set sum(pin_buffer,$part) [expr {$sum(pin_buffer,$part) + $cap}]
        puts $output "buffer $slot $bit [plain [$inst getName]] [[$inst getMaster] getName] $part $x $y"
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue $out
          }
        }
      } else {
        set sum(pin_load,$part) [expr {$sum(pin_load,$part) + $cap}]
        set sum(loads,$part) [expr {$sum(loads,$part) + 1}]
        set half [served_half $inst]
        dict lappend points all [list $x $y $cap]
        dict lappend points $half [list $x $y $cap]
      }
    }
  }
  set loads [expr {int($sum(loads,0) + $sum(loads,1) + $sum(loads,2) + $sum(loads,3))}]
  if {$loads == 0} {
    puts "estimate: [plain [$register getName]] drives no load and is left out"
    continue
  }

  set box [$register getBBox]
  set fields [list bit $slot $bit [plain [$register getName]] rate=$rate duty=$duty nets=$tree_nets \
    x=[expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] y=[expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
  ]
  foreach half {all west east shared} {
    lappend fields {*}[half_fields $half [dict get $points $half]]
  }
  foreach name {buffers wire pin_buffer pin_load loads wire_sw pin_sw length} {
    foreach part {0 1 2 3} {
      lappend fields "$name$part=[format %.6g $sum($name,$part)]"
    }
  }
  puts $output [join $fields " "]
  incr count
}

# Wire of the trees per micron, and the flop's pins
puts $output "wire $length_total $wire_total $ohms_total"
set flop [lindex $registers 0 1]
foreach iterm [$flop getITerms] {
  if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
  puts $output "flop_pin [[$flop getMaster] getName] [[$iterm getMTerm] getName] [pin_cap $iterm]"
}
close $output

if {$count == 0} {
  fail "no word bit of u_dispatch.op drives a load"
}
puts "estimate: $count register bits, [format %.1f $length_total] um of wire and [format %.1f $wire_total] fF in their trees"
puts "estimate: wrote $::env(ESTIMATE_OUTPUT)"
