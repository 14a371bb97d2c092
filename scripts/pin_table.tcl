# Pin table from the abstract

if {[llength $argv] < 3 || [llength $argv] > 4} {
  puts "usage: tclsh pin_table.tcl ABSTRACT.lef CONSTRAINTS.sdc PINS.csv ?DOCUMENT.rst?"
  exit 2
}
lassign $argv lef_name sdc_name csv_name document_name
puts "Pins: reading $lef_name and $sdc_name"

# Read size, outline rectangles and pins
set file [open $lef_name]
set lef [read $file]
close $file
if {![regexp {\n  SIZE (\S+) BY (\S+) ;} $lef -> width height]} {
  puts "FAIL: no SIZE in $lef_name"
  exit 1
}
set obstructions [string range $lef [string first "\n  OBS\n" $lef] end]
if {![regexp {LAYER OVERLAP ;\n((?:\s+RECT[^\n]*\n)+)} $obstructions -> overlap]} {
  puts "FAIL: no OVERLAP outline in $lef_name"
  exit 1
}
set outline [lmap {- x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $overlap] {list $x0 $y0 $x1 $y1}]

set pins {}
set name ""
foreach line [split $lef "\n"] {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set direction ""
    set use ""
    set shapes {}
  } elseif {$name eq ""} {
    continue
  } elseif {[regexp {^\s+DIRECTION (\w+) ;} $line -> direction]} {
  } elseif {[regexp {^\s+USE (\w+) ;} $line -> use]} {
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
  } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    lappend shapes [list $layer $x0 $y0 $x1 $y1]
  } elseif {$line eq "  END $name"} {
    if {$direction eq "" || $use eq ""} {
      puts "FAIL: pin $name has no direction or use"
      exit 1
    }
    if {$use ni {POWER GROUND}} {
      if {[llength $shapes] != 1} {
        puts "FAIL: pin $name has [llength $shapes] rectangles, not one"
        exit 1
      }
      dict set pins $name [concat [string tolower $direction] [lindex $shapes 0]]
    }
    set name ""
  }
}
puts "Pins: [dict size $pins] signal pins, outline of [llength $outline] rectangles in $width x $height um"

# Find the notch corner
# It is the one rectangle corner inside the bounding box that is no corner of two rectangles, as an L with its notch
# in the north-east has exactly one.
set corners {}
foreach rectangle $outline {
  lassign $rectangle x0 y0 x1 y1
  foreach {x y} [list $x0 $y0 $x1 $y0 $x0 $y1 $x1 $y1] {
    if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
      dict incr corners "$x $y"
    }
  }
}
set inner [dict keys [dict filter $corners value 1]]
if {[llength $inner] != 1} {
  puts "FAIL: the outline is not an L with one notch corner ([llength $inner] found)"
  exit 1
}
lassign [lindex $inner 0] notch_x notch_y
foreach rectangle $outline {
  if {[lindex $rectangle 2] == $width && [lindex $rectangle 3] == $height} {
    puts "FAIL: the outline covers the north-east corner, so its notch is elsewhere"
    exit 1
  }
}
puts "Pins: notch corner at ($notch_x, $notch_y)"

# Edge of each pin and its position along that edge
proc edge_of {x0 y0 x1 y1} {
  upvar #0 width width height height notch_x notch_x notch_y notch_y
  if {$y0 == 0 && $x1 <= $width} {
    return [list south [expr {($x0 + $x1) / 2.0}]]
  } elseif {$x0 == 0} {
    return [list west [expr {($y0 + $y1) / 2.0}]]
  } elseif {$x1 == $width && $y1 <= $notch_y} {
    return [list east [expr {($y0 + $y1) / 2.0}]]
  } elseif {$y1 == $height && $x1 <= $notch_x} {
    return [list north [expr {($x0 + $x1) / 2.0}]]
  } elseif {$x1 == $notch_x && $y0 >= $notch_y} {
    return [list "notch east-facing" [expr {($y0 + $y1) / 2.0}]]
  } elseif {$y1 == $notch_y && $x0 >= $notch_x} {
    return [list "notch north-facing" [expr {($x0 + $x1) / 2.0}]]
  }
  return [list none 0]
}

# Read each port's clock and maximum delay from the constraints
# The constraints are the block's own, with one command a line, so each budget names its clock and its ports.
set file [open $sdc_name]
set sdc [read $file]
close $file
set budgets {}
foreach line [split $sdc "\n"] {
  if {[regexp {^create_clock -name (\w+) .*\[get_ports \{(\w+)\}\]$} $line -> clock port]} {
    dict set budgets $port [list $clock clock]
  } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -max .*\[get_ports \{([^\}]*)\}\]$} \
      $line -> kind delay clock patterns]} {
    foreach pattern $patterns {
      set matched 0
      foreach name [dict keys $pins] {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name] || $name eq $pattern} {
          dict set budgets $name [list $clock [format %.3f $delay]]
          set matched 1
        }
      }
      if {!$matched} {
        puts "FAIL: the constraints name $pattern, which is no pin of the abstract"
        exit 1
      }
    }
  } elseif {[regexp {^set_(input|output)_delay .* -max } $line]} {
    puts "FAIL: constraint line not read: $line"
    exit 1
  }
}

# Rows of the pin list, with the edge that the requirements give each group
set failures 0
set rows {}
foreach name [lsort -dictionary [dict keys $pins]] {
  lassign [dict get $pins $name] direction layer x0 y0 x1 y1
  lassign [edge_of $x0 $y0 $x1 $y1] edge position
  lassign [expr {[dict exists $budgets $name] ? [dict get $budgets $name] : {none none}}] clock budget
  switch -regexp -- $name {
    {^s_axis_} {set required "notch east-facing"}
    {^(m_axis_|h[a-z]+|clk$|rst_n$)} {set required south}
    default {set required ""}
  }
  if {$edge eq "none"} {
    puts "FAIL: $name lies on no edge"
    incr failures
  } elseif {$required ne "" && $edge ne $required} {
    puts "FAIL: $name is on the $edge edge, and the specification puts it on the $required edge"
    incr failures
  }
  if {![regexp {^Metal[1-5]$} $layer]} {
    puts "FAIL: $name is on $layer, outside Metal1 to Metal5"
    incr failures
  }
  if {$clock eq "none"} {
    puts "FAIL: $name has no clock or budget in the constraints"
    incr failures
  }
  lappend rows [list $name $direction $edge $layer [format %.2f $position] $clock $budget]
}

# Write the pin list
set file [open $csv_name w]
puts $file "# Generated by scripts/pin_table.tcl from the abstract and the func mode's constraints"
puts $file "pin,direction,edge,layer,position_um,clock,budget_ns"
foreach row $rows {
  puts $file [join $row ,]
}
close $file
puts "Pins: wrote $csv_name, [llength $rows] pins"

# Group bus bits into one row each for the document
set groups {}
set mixed {}
foreach row $rows {
  lassign $row name direction edge layer position clock budget
  set group $name
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    set group $bus
  }
  if {![dict exists $groups $group]} {
    dict set groups $group [list $direction $edge $layer $clock $budget {} {}]
  }
  set values [dict get $groups $group]
  if {[lrange $values 0 4] ne [list $direction $edge $layer $clock $budget] && ![dict exists $mixed $group]} {
    puts "FAIL: the bits of $group differ in direction, edge, layer, clock or budget"
    dict set mixed $group 1
    incr failures
  }
  if {[info exists bit]} {
    lset values 5 [concat [lindex $values 5] $bit]
    unset bit
  }
  lset values 6 [concat [lindex $values 6] $position]
  dict set groups $group $values
}

# Table in reStructuredText
set table ".. list-table::\n   :header-rows: 1\n\n"
append table "   * - Pin\n     - Direction\n     - Edge\n     - Layer\n     - Position (um)\n     - Clock\n     - Budget (ns)\n"
dict for {group values} $groups {
  lassign $values direction edge layer clock budget bits positions
  set axis [expr {$edge in {south north "notch north-facing"} ? "x" : "y"}]
  if {[llength $bits]} {
    set group "$group\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
  }
  if {[llength $positions] > 1} {
    set place [format "%s = %.2f to %.2f" $axis [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
  } else {
    set place [format "%s = %.2f" $axis $positions]
  }
  if {$budget eq "clock"} {
    set budget "clock pin"
  }
  append table "   * - ``$group``\n     - $direction\n     - $edge\n     - $layer\n     - $place\n     - $clock\n     - $budget\n"
}

# Put the table into the document between its two marker comments
if {$document_name ne ""} {
  set begin ".. Pin table begin: generated by scripts/pin_table.tcl, do not edit by hand\n"
  set end ".. Pin table end\n"
  set file [open $document_name]
  set text [read $file]
  close $file
  set first [string first $begin $text]
  set last [string first $end $text]
  if {$first < 0 || $last < $first} {
    puts "FAIL: $document_name has no pin table markers"
    exit 1
  }
  set text "[string range $text 0 [expr {$first + [string length $begin] - 1}]]\n$table\n[string range $text $last end]"
  set file [open $document_name w]
  puts -nonewline $file $text
  close $file
  puts "Pins: wrote the table of [dict size $groups] rows into $document_name"
}

if {$failures} {
  puts "FAIL: $failures pin checks failed"
  exit 1
}
puts "PASS: pins on their edges and layers, each with its clock and budget"
