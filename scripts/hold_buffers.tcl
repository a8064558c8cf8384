#==============================================================================
# hold_buffers.tcl    Hold buffers of a stage by endpoint class
#==============================================================================
# usage: STAGE_DB=FILE.odb [REPORT=FILE] \
#          openroad -exit -no_init scripts/hold_buffers.tcl

set hold_name {^hold[0-9]+$}
set classes   {sram register scan_in scan_enable port other}
set titles    [dict create \
  sram        "SRAM input" \
  register    "register D" \
  scan_in     "scan in (SI)" \
  scan_enable "scan enable (SE)" \
  port        "output port" \
  other       "other"]

#------------------------------------------------------------------------------
# Database
#------------------------------------------------------------------------------
if {![info exists env(STAGE_DB)]} {
  utl::error FLW 961 "STAGE_DB is not set."
}
set stage_file $env(STAGE_DB)
if {![file readable $stage_file]} {
  utl::error FLW 962 "Cannot read $stage_file."
}
if {[catch {read_db $stage_file} message]} {
  utl::error FLW 962 "Cannot read $stage_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  utl::error FLW 963 "$stage_file holds no block."
}

#------------------------------------------------------------------------------
# Cell kinds
#------------------------------------------------------------------------------
# The database alone is read, so cells are told apart by their ASAP7 master
# names and not by their Liberty functions.
set kinds [dict create]

proc cell_kind {master} {
  upvar #0 kinds kinds
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    if {[$master isBlock]} {
      set kind macro
    } elseif {[regexp {^(HB|DLY)} $name]} {
      set kind delay
    } elseif {[regexp {^(BUF|INV|CKINV)} $name]} {
      set kind buffer
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name]} {
      set kind flop
    } elseif {[regexp {^ICG} $name]} {
      set kind gate
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} $name]} {
      set kind physical
    } else {
      set kind logic
    }
    dict set kinds $name $kind
  }
  return [dict get $kinds $name]
}

proc short_name {master_name} {
  return [regsub {_ASAP7_75t} $master_name {}]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

#------------------------------------------------------------------------------
# Endpoints behind each net
#------------------------------------------------------------------------------
# A net's endpoints are the first pins past any buffers and inverters.
# Logic gate inputs are endpoints here too, and their cones are followed
# further down.
set endpoint_class [dict create]
set endpoint_label [dict create]
set endpoint_term  [dict create]
set net_endpoints  [dict create]

proc sink_class {kind inst pin} {
  set master [short_name [[$inst getMaster] getName]]
  switch $kind {
    macro {
      return [list sram "$master [regsub {\[.*} $pin {}]"]
    }
    flop {
      switch $pin {
        D  { return [list register "$master D"] }
        SI { return [list scan_in "$master SI"] }
        SE { return [list scan_enable "$master SE"] }
      }
    }
    gate {
      if {$pin eq "SE"} { return [list scan_enable "ICG SE"] }
      return [list other "ICG $pin (clock gate)"]
    }
    logic {
      return [list other "logic gate input"]
    }
  }
  return [list other "$master $pin"]
}

proc endpoints_of {net} {
  upvar #0 net_endpoints memo endpoint_class classes endpoint_label labels endpoint_term terms
  set id [$net getId]
  if {[dict exists $memo $id]} { return [dict get $memo $id] }
  set found [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [cell_kind [$inst getMaster]]
    if {$kind in {buffer delay}} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        foreach endpoint [endpoints_of $next] { dict set found $endpoint 1 }
      }
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set endpoint "[$inst getName]/$pin"
    lassign [sink_class $kind $inst $pin] class label
    dict set classes $endpoint $class
    dict set labels  $endpoint $label
    dict set terms   $endpoint $iterm
    dict set found $endpoint 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ni {OUTPUT INOUT}} continue
    set endpoint "port [$bterm getName]"
    dict set classes $endpoint port
    dict set labels  $endpoint "output port"
    dict set terms   $endpoint $bterm
    dict set found $endpoint 1
  }
  set found [dict keys $found]
  dict set memo $id $found
  return $found
}

#------------------------------------------------------------------------------
# Hold buffers and their classes
#------------------------------------------------------------------------------
set hold_buffers {}
set hold_masters [dict create]
set all_buffers  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind   [cell_kind $master]
  set hold   [regexp $hold_name [$inst getName]]
  if {$kind in {buffer delay}} {
    dict update all_buffers [$master getName] counts {
      if {![info exists counts]} { set counts {0 0 {}} }
      lset counts $hold [expr {[lindex $counts $hold] + 1}]
      lset counts 2 $kind
    }
  }
  if {!$hold} continue
  lappend hold_buffers $inst
  dict incr hold_masters [$master getName]
}
if {![llength $hold_buffers]} {
  utl::error FLW 964 "$stage_file has no hold buffers (no instance matches $hold_name)."
}

set buffer_count [dict create]
set buffer_shared [dict create]
set class_endpoints [dict create]
foreach class $classes {
  dict set buffer_count  $class 0
  dict set buffer_shared $class 0
  dict set class_endpoints $class [dict create]
}
set shared 0
set classified 0
set unloaded {}
set logic_buffers {}

foreach inst $hold_buffers {
  set net [output_net $inst]
  set endpoints [expr {$net eq "NULL" ? {} : [endpoints_of $net]}]
  if {![llength $endpoints]} {
    lappend unloaded [$inst getName]
    continue
  }
  incr classified
  set served [dict create]
  foreach endpoint $endpoints {
    set class [dict get $endpoint_class $endpoint]
    dict set served $class 1
    dict set class_endpoints $class $endpoint 1
    if {[dict get $endpoint_label $endpoint] eq "logic gate input"} {
      dict set logic_buffers $inst 1
    }
  }
  foreach class [dict keys $served] {
    dict incr buffer_count $class
    if {[dict size $served] > 1} { dict incr buffer_shared $class }
  }
  if {[dict size $served] > 1} { incr shared }
}
if {!$classified} {
  utl::error FLW 965 "None of the [llength $hold_buffers] hold buffers of $stage_file reaches an endpoint."
}

#------------------------------------------------------------------------------
# Chains ahead of the endpoints
#------------------------------------------------------------------------------
# Every endpoint is traced back through buffers and inverters to the first
# other driver, which names the source of the path.
proc chain_to {term} {
  set net [$term getNet]
  set chain {}
  set source "undriven"
  while {$net ne "NULL" && [llength $chain] < 1000} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set source "input port" }
      }
      break
    }
    set inst [$driver getInst]
    set kind [cell_kind [$inst getMaster]]
    if {$kind ni {buffer delay}} {
      set source [dict get {macro "SRAM output" flop "flop QN" gate "ICG GCLK" logic "logic gate" physical "tie cell"} $kind]
      break
    }
    set chain [linsert $chain 0 $inst]
    set net [input_net $inst]
  }
  return [list $source $chain]
}

set endpoint_chain [dict create]
foreach class $classes {
  foreach endpoint [dict keys [dict get $class_endpoints $class]] {
    lassign [chain_to [dict get $endpoint_term $endpoint]] source chain
    set holds 0
    foreach inst $chain {
      if {[regexp $hold_name [$inst getName]]} { incr holds }
    }
    dict set endpoint_chain $endpoint [list $source $holds $chain]
  }
}

set source_columns {"flop QN" 1 "SRAM output" 2 "input port" 3 "logic gate" 4}

proc source_column {endpoint} {
  upvar #0 endpoint_chain endpoint_chain source_columns columns
  set source [lindex [dict get $endpoint_chain $endpoint] 0]
  return [expr {[dict exists $columns $source] ? [dict get $columns $source] : 5}]
}

proc chain_masters {chain} {
  upvar #0 hold_name hold_name
  set runs {}
  foreach inst $chain {
    set name [short_name [[$inst getMaster] getName]]
    if {[regexp $hold_name [$inst getName]]} { set name "hold $name" }
    if {[llength $runs] && [lindex $runs end 0] eq $name} {
      lset runs end 1 [expr {[lindex $runs end 1] + 1}]
    } else {
      lappend runs [list $name 1]
    }
  }
  return [join [lmap run $runs {expr {[lindex $run 1] > 1 ? "[lindex $run 0] x[lindex $run 1]" : [lindex $run 0]}}] ", "]
}

#------------------------------------------------------------------------------
# Cones past logic gates
#------------------------------------------------------------------------------
# A hold buffer ahead of a logic gate serves the registers, macros and
# ports at the end of the gate's cone. Every one of them is counted, so a
# buffer can count in more classes here than the path it was inserted for.
set cone_memo [dict create]

# The cones run deep through the datapath logic, past Tcl's default nesting
# limit of 1000 calls.
interp recursionlimit {} 20000

proc cone_of {net} {
  upvar #0 cone_memo memo
  set id [$net getId]
  if {[dict exists $memo $id]} { return [dict get $memo $id] }
  dict set memo $id {}
  set found [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [cell_kind [$inst getMaster]]
    if {$kind in {buffer delay logic}} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        dict for {endpoint class} [cone_of $next] { dict set found $endpoint $class }
      }
      continue
    }
    set pin [[$iterm getMTerm] getName]
    dict set found "[$inst getName]/$pin" [lindex [sink_class $kind $inst $pin] 0]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} { dict set found "port [$bterm getName]" port }
  }
  dict set memo $id $found
  return $found
}

set cone_count [dict create]
set cone_endpoints [dict create]
foreach class $classes {
  dict set cone_count $class 0
  dict set cone_endpoints $class [dict create]
}
foreach inst [dict keys $logic_buffers] {
  set served [dict create]
  foreach endpoint [endpoints_of [output_net $inst]] {
    if {[dict get $endpoint_label $endpoint] ne "logic gate input"} continue
    set gate [[dict get $endpoint_term $endpoint] getInst]
    set next [output_net $gate]
    if {$next eq "NULL"} continue
    dict for {reached class} [cone_of $next] {
      dict set served $class 1
      dict set cone_endpoints $class $reached 1
    }
  }
  foreach class [dict keys $served] { dict incr cone_count $class }
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------
set lines {}
proc line {args} {
  upvar #0 lines lines
  lappend lines [expr {[llength $args] == 1 ? [lindex $args 0] : [format {*}$args]}]
}

line "Hold buffers of $stage_file"
line ""
line "%-34s %6d" "hold buffers ($hold_name)" [llength $hold_buffers]
dict for {master count} $hold_masters {
  line "%-34s %6d" "  $master" $count
}
line "%-34s %6d" "reaching an endpoint" $classified
line "%-34s %6d" "without a load" [llength $unloaded]
line "%-34s %6d" "serving more than one class" $shared

line ""
line "Buffers and endpoints by class (a shared buffer counts in each of its classes)"
line "%-18s %8s %7s %7s %9s %8s %8s %6s" class buffers shared only endpoints buf/end chain max
set distinct [dict create]
foreach class $classes {
  set endpoints [dict keys [dict get $class_endpoints $class]]
  set buffers [dict get $buffer_count $class]
  set shares  [dict get $buffer_shared $class]
  set total 0
  set longest 0
  foreach endpoint $endpoints {
    set holds [lindex [dict get $endpoint_chain $endpoint] 1]
    incr total $holds
    set longest [expr {max($longest, $holds)}]
    dict set distinct $endpoint 1
  }
  set count [llength $endpoints]
  set per_endpoint -
  set chain_mean   -
  if {$count} {
    set per_endpoint [format %.2f [expr {double($buffers) / $count}]]
    set chain_mean   [format %.2f [expr {double($total) / $count}]]
  }
  line "%-18s %8d %7d %7d %9d %8s %8s %6d" [dict get $titles $class] $buffers $shares \
    [expr {$buffers - $shares}] $count $per_endpoint $chain_mean $longest
}
line "%-18s %8d %7d %7d %9d" "all (distinct)" $classified $shared [expr {$classified - $shared}] [dict size $distinct]
line "buf/end is the class's buffers over its endpoints. chain is the mean number"
line "of hold buffers between an endpoint and its source, and max the largest."

line ""
line "Endpoints by pin and source"
line "%-18s %-28s %9s %7s %7s %7s %7s %7s" class pin endpoints "flop" "SRAM" "port" "logic" "other"
foreach class $classes {
  set rows [dict create]
  foreach endpoint [dict keys [dict get $class_endpoints $class]] {
    set label  [dict get $endpoint_label $endpoint]
    set column [source_column $endpoint]
    if {![dict exists $rows $label]} { dict set rows $label {0 0 0 0 0 0} }
    set row [dict get $rows $label]
    lset row 0 [expr {[lindex $row 0] + 1}]
    lset row $column [expr {[lindex $row $column] + 1}]
    dict set rows $label $row
  }
  foreach label [lsort [dict keys $rows]] {
    line "%-18s %-28s %9d %7d %7d %7d %7d %7d" [dict get $titles $class] $label {*}[dict get $rows $label]
  }
}

line ""
line "Hold buffers by class and source (a buffer counts once for each pair it serves)"
line "%-18s %7s %7s %7s %7s %7s" class "flop" "SRAM" "port" "logic" "other"
set pairs [dict create]
foreach inst $hold_buffers {
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  set served [dict create]
  foreach endpoint [endpoints_of $net] {
    dict set served "[dict get $endpoint_class $endpoint] [source_column $endpoint]" 1
  }
  foreach pair [dict keys $served] { dict incr pairs $pair }
}
foreach class $classes {
  set row {}
  foreach column {1 2 3 4 5} {
    lappend row [expr {[dict exists $pairs "$class $column"] ? [dict get $pairs "$class $column"] : 0}]
  }
  line "%-18s %7d %7d %7d %7d %7d" [dict get $titles $class] {*}$row
}

line ""
line "Hold buffers per endpoint"
set bins {1 2 3 4 5-8 9-16 17+}
line "%-18s %s" class [join [lmap bin $bins {format %6s $bin}] ""]
foreach class $classes {
  set histogram [lrepeat [llength $bins] 0]
  foreach endpoint [dict keys [dict get $class_endpoints $class]] {
    set holds [lindex [dict get $endpoint_chain $endpoint] 1]
    set bin [expr {$holds <= 4 ? max($holds, 1) - 1 : $holds <= 8 ? 4 : $holds <= 16 ? 5 : 6}]
    lset histogram $bin [expr {[lindex $histogram $bin] + 1}]
  }
  line "%-18s %s" [dict get $titles $class] [join [lmap count $histogram {format %6d $count}] ""]
}

line ""
line "Longest chains (source first, hold buffers marked)"
set ranked {}
dict for {endpoint entry} $endpoint_chain {
  lassign $entry source holds chain
  lappend ranked [list [llength $chain] $holds $endpoint]
}
set ranked [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 0 [lsort -index 2 $ranked]]]
line "%-50s %-18s %5s %5s  %s" endpoint class holds cells chain
proc chain_line {entry} {
  upvar #0 endpoint_chain endpoint_chain endpoint_class endpoint_class titles titles
  lassign $entry length holds endpoint
  lassign [dict get $endpoint_chain $endpoint] source holds chain
  line "%-50s %-18s %5d %5d  %s" $endpoint [dict get $titles [dict get $endpoint_class $endpoint]] \
    $holds $length "$source, [chain_masters $chain]"
}
foreach entry [lrange $ranked 0 9] {
  chain_line $entry
}
line "Longest chain of each class"
foreach class $classes {
  foreach entry $ranked {
    if {[dict get $endpoint_class [lindex $entry 2]] ne $class} continue
    chain_line $entry
    break
  }
}

line ""
line "Hold buffers ahead of logic gates, by the endpoint classes of the gate cones"
line "%-18s %8s %9s" class buffers endpoints
foreach class $classes {
  line "%-18s %8d %9d" [dict get $titles $class] [dict get $cone_count $class] \
    [dict size [dict get $cone_endpoints $class]]
}
line "%-18s %8d" "buffers" [dict size $logic_buffers]

line ""
line "Buffers, inverters and delay cells by master (all instances)"
line "%-26s %-8s %8s %8s" master kind hold other
set delay_cells 0
foreach master [lsort [dict keys $all_buffers]] {
  lassign [dict get $all_buffers $master] other hold kind
  if {$kind eq "delay"} { incr delay_cells [expr {$hold + $other}] }
  if {[regexp {^(INV|CKINV)} $master]} { set kind inverter }
  line "%-26s %-8s %8d %8d" [short_name $master] $kind $hold $other
}
line "%-26s %-8s %8d" "delay cells" "" $delay_cells
if {[llength $unloaded]} {
  line ""
  line "Hold buffers without a load: [lrange $unloaded 0 19]"
}

set text [join $lines "\n"]
puts $text
if {[info exists env(REPORT)]} {
  file mkdir [file dirname $env(REPORT)]
  set file [open $env(REPORT) w]
  puts $file $text
  close $file
}
