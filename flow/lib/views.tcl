# ============================================================================
# views.tcl    libraries and file names of the hand-off views
# ============================================================================

# make names both folders, so that the checks can be run on other views.
set view_dir      [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set view_work_dir [expr {[info exists ::env(VIEW_WORK)] ? $::env(VIEW_WORK) : "$build_dir/views_work"}]

proc view_file {kind {mode ""} {view_corner ""}} {
  global view_dir design_top
  switch $kind {
    gds      { return $view_dir/$design_top.gds }
    lef      { return $view_dir/$design_top.lef }
    netlist  { return $view_dir/$design_top.v }
    liberty  { return $view_dir/${design_top}_${view_corner}.lib }
    spef     { return $view_dir/${design_top}_${view_corner}.spef }
    sdc      { return $view_dir/${design_top}_${mode}_${view_corner}.sdc }
    default  { error "views: no view of kind $kind" }
  }
}

# Cell and macro Liberty of one corner. OpenSTA passes no rising edge
# through a clock gate whose test enable is held at 1, because of the
# condition on the gate's clock arc, and so leaves the gated registers
# untimed in shift. The views therefore read copies of the flop libraries
# with that condition removed, as the sign-off timing does.
proc view_liberty_files {view_corner} {
  global liberty_files macro_liberty corner view_work_dir
  file mkdir $view_work_dir/liberty
  set found {}
  set fixed_total 0
  foreach lib $liberty_files {
    set lib [string map [list _${corner}_ _${view_corner}_] $lib]
    if {![file exists $lib]} {
      error "views: no $view_corner view $lib"
    }
    if {[file extension $lib] eq ".gz"} {
      lappend found $lib
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set fixed [regsub -all {(timing_type : combinational_fall;[ \t]*\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";[ \t]*\n} \
      $text {\1} text]
    if {$fixed == 0} {
      lappend found $lib
      continue
    }
    incr fixed_total $fixed
    # Parallel sessions may write the same copy, so each renames its own.
    set copy $view_work_dir/liberty/[file tail $lib]
    set handle [open $copy.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.[pid] $copy
    lappend found $copy
  }
  if {$fixed_total == 0} {
    error "views: no clock gate arc with a test enable condition in the $view_corner libraries"
  }
  return [concat $found $macro_liberty]
}

# Technology, cells and macros for an OpenROAD session at one corner
proc load_view_libraries {view_corner} {
  global tech_lef cell_lefs macro_lefs platform_dir
  set_thread_count 1
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [view_liberty_files $view_corner] {
    read_liberty $lib
  }
}
