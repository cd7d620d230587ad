# ============================================================================
# hold_cells.tcl    hold repair cells by stage and endpoint class
# ============================================================================

source flow/config.tcl
source flow/lib/common.tcl

proc fail {message} {
  puts "FAIL  hold_cells  $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {![info exists ::env(CHECK_ODB)]} {
  fail "CHECK_ODB is not set"
}
set layout $::env(CHECK_ODB)
set stage_files [expr {[info exists ::env(CHECK_STAGES)] ? $::env(CHECK_STAGES) : {}}]
set limit [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : ""}]
if {$limit ne "" && ![string is integer -strict $limit]} {
  fail "CHECK_LIMIT '$limit' is not a count"
}
foreach path [concat [list $layout] $stage_files] {
  if {![file readable $path]} {
    fail "no database $path"
  }
}

# Stage names from the file names, in flow order
set stages {}
foreach path $stage_files {
  set stage [file rootname [file tail $path]]
  if {$stage in $stages} {
    fail "two stage databases are named $stage"
  }
  lappend stages $stage
}
lappend stages later

# ----------------------------------------------------------------------------
# Names and classes
# ----------------------------------------------------------------------------

# repair_timing names its hold buffers hold<n>, and the ECO rounds after the
# first name theirs eco_hold_<round>_<n>.
set hold_pattern {^(hold[0-9]+|eco_hold_([0-9]+)_[0-9]+)$}

# Macro input pins by family, from the macros' LEF and Liberty. The register
# file's write mask is a family of its own, since it is a bit-wise enable.
set macro_families [dict create \
  $ram_master     {data wd_in address addr_in control {we_in ce_in}} \
  $regfile_master {data wdata_in mask wmask_in address {raddr_in waddr_in} control {wen_in ren_in}}]

set classes {}
dict for {master families} $macro_families {
  dict for {family pins} $families {
    lappend classes "$master $family"
  }
}
lappend classes {register SI} {register D and others} {output port} {logic input} unclassified

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

# Each is read into a database of its own for its cell names only.
set first_stage [dict create]
set stage_totals [dict create]
foreach path $stage_files stage [lrange $stages 0 end-1] {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no block"
  }
  set count 0
  foreach inst [[$chip getBlock] getInsts] {
    set name [$inst getName]
    if {![regexp $hold_pattern $name]} {
      continue
    }
    incr count
    if {![dict exists $first_stage $name]} {
      dict set first_stage $name $stage
    }
  }
  dict set stage_totals $stage $count
  odb::dbDatabase_destroy $database
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_db $layout
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$layout holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Every signal input of each macro in the layout, bar its clocks, must
# belong to a family.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {![dict exists $macro_families $master_name]} {
    fail "macro [plain_name $inst] is a $master_name, which has no pin families"
  }
  set known [concat {*}[dict values [dict get $macro_families $master_name]]]
  foreach mterm [$master getMTerms] {
    set pin [regsub {\[[0-9]+\]$} [$mterm getName] ""]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && $pin ni $cts_macro_pins
        && $pin ni $known} {
      fail "$master_name pin [$mterm getName] belongs to no family"
    }
  }
}

proc endpoint_class {iterm} {
  global macro_families
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set master_name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    set family_pin [regsub {\[[0-9]+\]$} $pin ""]
    dict for {family pins} [dict get $macro_families $master_name] {
      if {$family_pin in $pins} {
        return "$master_name $family"
      }
    }
    return unclassified
  }
  if {[regexp {^(DFF|SDF)} $master_name]} {
    return [expr {$pin eq "SI" ? "register SI" : "register D and others"}]
  }
  return "logic input"
}

# Endpoints of a net, followed through hold cells, buffers and inverters,
# each as a pair of class and pin name
set net_endpoints [dict create]
proc endpoints {net depth} {
  global net_endpoints hold_pattern
  set name [$net getName]
  if {[dict exists $net_endpoints $name]} {
    return [dict get $net_endpoints $name]
  }
  if {$depth > 200} {
    return [list [list unclassified "$name: chain longer than 200 cells"]]
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp $hold_pattern [$inst getName]] || [regexp {^(BUF|INV)} $master_name]} {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend found [list unclassified "[plain_name $inst] drives nothing"]
      } else {
        lappend found {*}[endpoints [$output getNet] [expr {$depth + 1}]]
      }
      continue
    }
    lappend found [list [endpoint_class $iterm] "[plain_name $inst]/[[$iterm getMTerm] getName]"]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list {output port} [$bterm getName]]
    }
  }
  if {[llength $found] == 0} {
    set found [list [list unclassified "$name has no load"]]
  }
  dict set net_endpoints $name $found
  return $found
}

# Input port at the start of a chain, followed back through hold cells,
# buffers and inverters, or an empty string
proc source_port {inst} {
  global hold_pattern
  for {set depth 0} {$depth <= 200} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [regsub {\[[0-9]+\]$} [$bterm getName] ""]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp $hold_pattern [$driver getName]] && ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set inst $driver
  }
  return ""
}

# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------
set counts [dict create]
set pins [dict create]
set area 0.0
set total 0
set shared [dict create]
set ports [dict create]
set rounds [dict create]
set stage_present [dict create]
foreach stage $stages {
  dict set stage_present $stage 0
}
set problems {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $hold_pattern $name -> whole round]} {
    continue
  }
  incr total
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set stage [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : "later"}]
  dict incr stage_present $stage
  if {$round ne ""} {
    dict incr rounds [list $stage $round]
  }

  set port [source_port $inst]
  if {$port ne ""} {
    dict incr ports $port
  }

  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    set found [list [list unclassified "$name drives nothing"]]
  } else {
    set found [endpoints [$output getNet] 0]
  }

  # A cell whose chain splits to endpoints of several classes is counted
  # once, under the first of them in the order of the table, which puts the
  # macro pins ahead of the registers.
  set found_classes [lsort -unique [lmap endpoint $found {lindex $endpoint 0}]]
  set class ""
  foreach candidate $classes {
    if {$candidate in $found_classes} {
      set class $candidate
      break
    }
  }
  if {"unclassified" in $found_classes} {
    set class unclassified
    lappend problems "$name: [join [lmap endpoint $found {lindex $endpoint 1}] {, }]"
  }
  if {[llength $found_classes] > 1} {
    dict incr shared [join $found_classes " + "]
  }
  dict incr counts [list $class $stage]
  dict incr counts [list $class total]
  foreach endpoint $found {
    dict set pins [lindex $endpoint 0] [lindex $endpoint 1] 1
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc count {class column} {
  global counts
  set key [list $class $column]
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

set header [format "%-32s %6s" class pins]
foreach stage $stages {
  append header [format " %7s" $stage]
}
append header [format " %7s" total]
puts $header
foreach class $classes {
  set reached [expr {[dict exists $pins $class] ? [dict size [dict get $pins $class]] : 0}]
  if {$class eq "unclassified" && [count $class total] == 0} {
    continue
  }
  set row [format "%-32s %6d" $class $reached]
  foreach stage $stages {
    append row [format " %7d" [count $class $stage]]
  }
  append row [format " %7d" [count $class total]]
  puts $row
}
set row [format "%-32s %6s" total ""]
foreach stage $stages {
  append row [format " %7d" [dict get $stage_present $stage]]
}
puts [append row [format " %7d" $total]]

# Cells named in each stage database, and the ECO rounds' own
foreach stage [lrange $stages 0 end-1] {
  puts [format "stage %-8s %7d hold cells in its database, %d of them first seen there" $stage \
    [dict get $stage_totals $stage] [dict get $stage_present $stage]]
}
dict for {key value} $rounds {
  lassign $key stage round
  puts [format "stage %-8s %7d of them eco_hold cells of round %d" $stage $value $round]
}

# Chains that split, and chains from the ports
foreach {key value} [lsort -stride 2 -index 1 -integer -decreasing $shared] {
  puts [format "shared  %-56s %7d" $key $value]
}
set port_counts [lmap {port value} [lsort -stride 2 -index 1 -integer -decreasing $ports] {format "%s %d" $port $value}]
puts [format "from input ports %d: %s" [tcl::mathop::+ 0 {*}[dict values $ports]] [join $port_counts ", "]]
puts [format "hold cells %d, area %.1f um2, %d of them on chains shared by several classes" $total $area \
  [tcl::mathop::+ 0 {*}[dict values $shared]]]
foreach problem [lrange $problems 0 19] {
  puts "unclassified  $problem"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set unclassified [count unclassified total]
if {$unclassified > 0} {
  fail "$unclassified hold cells reach no endpoint of a known class"
}
if {$limit eq ""} {
  puts "PASS  hold_cells  $total hold cells, no limit given"
} elseif {$total > $limit} {
  fail "$total hold cells, limit $limit"
} else {
  puts "PASS  hold_cells  $total hold cells, limit $limit"
}
