#==============================================================================
# slvt_share.tcl    SLVT share of the standard cells
#==============================================================================
# usage: STAGE_DB=FILE.odb openroad -exit -no_init scripts/slvt_share.tcl
#        NETLIST=FILE.v    openroad -exit -no_init scripts/slvt_share.tcl

set limit_pct 32.0

proc fail {message} {
  puts [format "%-22s FAIL  %s" slvt_share $message]
  exit 1
}

#------------------------------------------------------------------------------
# Cell masters
#------------------------------------------------------------------------------
# Well taps, fill and decap cells are not counted, as in the placed cell count.
set physical {^(TAPCELL|FILLER|DECAP)}
set masters [dict create]
set macros  [dict create]

if {[info exists env(STAGE_DB)]} {
  set source $env(STAGE_DB)
  if {![file readable $source]} { fail "cannot read $source" }
  read_db $source
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr macros [$master getName]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp $physical [$master getName]]} continue
    dict incr masters [$master getName]
  }
} elseif {[info exists env(NETLIST)]} {
  set source $env(NETLIST)
  if {![file readable $source]} { fail "cannot read $source" }
  set file [open $source]
  set text [read $file]
  close $file

  # Comments and attributes go first, then the text is cut into statements.
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all -line {//.*$} $text { } text
  regsub -all {\(\*.*?\*\)} $text { } text
  regsub -all {\mendmodule\M} $text {;} text

  set modules [dict create]
  set module  ""
  set unparsed {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(input|output|inout|wire|reg|assign|supply[01]|tri|parameter|localparam)\M} $statement]} continue
    if {[regexp {^module\s+([A-Za-z_][\w$]*)} $statement -> module]} {
      dict set modules $module {}
      continue
    }
    if {$module ne "" && [regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $statement -> type]} {
      set count [expr {[dict exists $modules $module $type] ? [dict get $modules $module $type] : 0}]
      dict set modules $module $type [incr count]
      continue
    }
    lappend unparsed [string range $statement 0 60]
  }
  if {[llength $unparsed]} {
    fail "statements not understood in $source: [llength $unparsed], first: [lindex $unparsed 0]"
  }
  if {[dict size $modules] == 0} {
    fail "no module in $source"
  }

  # The top is the one module that no other instantiates, and each module
  # counts once per instance.
  set used {}
  dict for {name cells} $modules {
    lappend used {*}[dict keys $cells]
  }
  set tops [lmap name [dict keys $modules] { if {$name in $used} continue; set name }]
  if {[llength $tops] != 1} {
    fail "expected one top module in $source, found [llength $tops]: $tops"
  }
  set pending [list [lindex $tops 0] 1]
  while {[llength $pending]} {
    set pending [lassign $pending name copies]
    dict for {type count} [dict get $modules $name] {
      if {[dict exists $modules $type]} {
        lappend pending $type [expr {$copies * $count}]
      } elseif {[regexp {_ASAP7_75t_} $type]} {
        if {![regexp $physical $type]} { dict incr masters $type [expr {$copies * $count}] }
      } else {
        dict incr macros $type [expr {$copies * $count}]
      }
    }
  }
} else {
  fail "set STAGE_DB to a database or NETLIST to a netlist"
}

#------------------------------------------------------------------------------
# Share
#------------------------------------------------------------------------------
set flavours [dict create R 0 L 0 SL 0]
dict for {name count} $masters {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    fail "cell $name has no ASAP7 threshold suffix"
  }
  dict incr flavours $flavour $count
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
if {$total == 0} {
  fail "no standard cells in $source"
}
set share [expr {100.0 * [dict get $flavours SL] / $total}]

puts "slvt_share: [file tail $source]"
puts [format "%-22s NOTE  LVT %d, RVT %d, SLVT %d cells; not counted: %s" cell_flavours \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
  [join [lmap {name count} $macros {string cat "$count $name"}] ", "]]
set verdict [expr {$share > $limit_pct ? "FAIL" : "PASS"}]
puts [format "%-22s %s  %.1f%% (%d of %d standard cells), limit %.0f%%" slvt_share $verdict \
  $share [dict get $flavours SL] $total $limit_pct]
if {$verdict eq "FAIL"} {
  exit 1
}
