# RTL files of one level, the package first: tclsh flow/rtl_files.tcl TOP

set top [lindex $argv 0]
set root [file dirname [file dirname [file normalize [info script]]]]

# module definitions
set sources [lsort [glob -directory $root/rtl *.sv]]
if {[file exists $root/views/core_pll/core_pll_stub.sv]} {
  lappend sources $root/views/core_pll/core_pll_stub.sv
}
set defined {}
foreach path $sources {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set body($path) $text
  foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
    dict set defined $name $path
  }
}

if {![dict exists $defined $top]} {
  puts stderr "rtl_files: no module $top"
  exit 1
}

# walk the instance tree
set pending [list $top]
set reached {}
while {[llength $pending] > 0} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $reached $name]} continue
  dict set reached $name 1
  set text $body([dict get $defined $name])
  foreach other [dict keys $defined] {
    if {$other eq $name || [dict exists $reached $other]} continue
    if {[regexp "\\m$other\\M\\s*(#|\\w+\\s*(\\\[\[^\\\]\]*\\\]\\s*)?\\()" $text]} {
      lappend pending $other
    }
  }
}

set files {}
foreach name [dict keys $reached] {
  set path [dict get $defined $name]
  if {$path ni $files} {
    lappend files $path
  }
}

set package $root/rtl/gridder_pkg.sv
set result [list [string range $package [string length $root/] end]]
foreach path [lsort $files] {
  if {$path ne $package} {
    lappend result [string range $path [string length $root/] end]
  }
}
puts [join $result " "]
