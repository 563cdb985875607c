# Metal-only ECO 1: trimming the wire of a net that only lost pins
#
# A net that lost pins and gained none keeps its routing except the branches that led to the lost pins. Routed
# again from scratch, such nets took new tracks beside the clock tree and the worst func setup path of release 1.0
# and added their coupling there; trimmed, they keep release 1.0's tracks. The wire is read from the DEF writer's
# statements (def_routes.py), since the path iterator gives no patches. Each segment, via and patch is an element;
# segments and vias connect where a via or an end of a segment lies on the centre line of a segment of the same
# layer, or vias share a point and a layer. An element that touches no remaining pin and connects to at most one
# other element is cut, until none is left, so a branch is cut back to the junction where it left the rest. A
# patch stays with the segment or via at its point. The trimmed wire must touch every remaining pin, hold together,
# and touch no lost pin; otherwise the net is routed again like a net that gained pins.

# Boxes of an element on each layer that it occupies, as {layer x0 y0 x1 y1}
proc trim_element_boxes {element} {
  lassign $element kind layer data
  if {$kind eq "segment"} {
    lassign $data xa ya xb yb
    set half [expr {[$layer getWidth] / 2}]
    return [list [list $layer [expr {min($xa, $xb) - $half}] [expr {min($ya, $yb) - $half}] \
      [expr {max($xa, $xb) + $half}] [expr {max($ya, $yb) + $half}]]]
  }
  if {$kind eq "via"} {
    lassign $data x y via
    set boxes {}
    foreach box [$via getBoxes] {
      set box_layer [$box getTechLayer]
      if {[$box_layer getType] ne "ROUTING"} {
        continue
      }
      lappend boxes [list $box_layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
  }
  lassign $data x y dx0 dy0 dx1 dy1
  return [list [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]]
}

# Whether two boxes on the same layer overlap or touch
proc trim_boxes_meet {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Indices of the elements that meet any of the boxes, in order
proc trim_touching {elements boxes} {
  set indices {}
  set index 0
  foreach element $elements {
    foreach box [trim_element_boxes $element] {
      foreach other $boxes {
        if {[trim_boxes_meet $box $other] && $index ni $indices} {
          lappend indices $index
        }
      }
    }
    incr index
  }
  return $indices
}

# Pin boxes of an iterm, as {layer x0 y0 x1 y1}
proc trim_pin_boxes {iterm} {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend boxes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}

# Whether a point lies on a segment's centre line
proc trim_on_segment {x y data} {
  lassign $data xa ya xb yb
  expr {$x >= min($xa, $xb) && $x <= max($xa, $xb) && $y >= min($ya, $yb) && $y <= max($ya, $yb)}
}

# Layers of an element at its point: a segment's layer, or a via's two layers
proc trim_layers {element} {
  lassign $element kind layer data
  if {$kind eq "via"} {
    set via [lindex $data 2]
    return [list [$via getBottomLayer] [$via getTopLayer]]
  }
  return [list $layer]
}

# Whether two elements connect
proc trim_connected {a b} {
  lassign $a kind_a layer_a data_a
  lassign $b kind_b layer_b data_b
  if {$kind_a eq "segment" && $kind_b eq "segment"} {
    if {$layer_a ne $layer_b} {
      return 0
    }
    lassign $data_a xa ya xb yb
    lassign $data_b xc yc xd yd
    return [expr {[trim_on_segment $xa $ya $data_b] || [trim_on_segment $xb $yb $data_b] ||
      [trim_on_segment $xc $yc $data_a] || [trim_on_segment $xd $yd $data_a]}]
  }
  if {$kind_a eq "via" && $kind_b eq "via"} {
    lassign $data_a xa ya
    lassign $data_b xb yb
    if {$xa != $xb || $ya != $yb} {
      return 0
    }
    foreach layer [trim_layers $a] {
      if {$layer in [trim_layers $b]} {
        return 1
      }
    }
    return 0
  }
  if {$kind_a eq "via"} {
    lassign [list $a $b] b a
    lassign $a kind_a layer_a data_a
    lassign $b kind_b layer_b data_b
  }
  lassign $data_b x y
  expr {$layer_a in [trim_layers $b] && [trim_on_segment $x $y $data_a]}
}

# Parse a net's statements into elements {kind layer data}
# A statement gives a segment between consecutive points, a via at its last point (after which the layer is the
# via's other one), or a patch at its point.
proc trim_elements {statements} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set elements {}
  foreach items $statements {
    set layer [$tech findLayer [lindex $items 0]]
    if {$layer eq "NULL"} {
      return -code error "layer [lindex $items 0]"
    }
    set last {}
    foreach item [lrange $items 1 end] {
      set words [split $item " "]
      if {[lindex $words 0] eq "via"} {
        set via [$tech findVia [lindex $words 1]]
        if {$via eq "NULL"} {
          set via [$block findVia [lindex $words 1]]
        }
        if {$via eq "NULL" || $last eq {}} {
          return -code error "via [lindex $words 1]"
        }
        lappend elements [list via $layer [list {*}$last $via]]
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
      } elseif {[lindex $words 0] eq "rect"} {
        if {$last eq {}} {
          return -code error "patch without a point"
        }
        lappend elements [list rect $layer [list {*}$last {*}[lrange $words 1 4]]]
      } else {
        if {$last ne {}} {
          lappend elements [list segment $layer [list {*}$last {*}$words]]
        }
        set last $words
      }
    }
  }
  return $elements
}

# Trim a net's wire to its remaining pins; return an empty string, or the reason that the net must be routed again
proc trim_wire {net lost statements} {
  if {[$net getNonDefaultRule] ne "NULL" || [llength [$net getBTerms]] > 0} {
    return "a non-default rule or a port"
  }
  if {[catch {trim_elements $statements} elements]} {
    return "an unread statement ($elements)"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [trim_pin_boxes $iterm]
  }
  set lost_boxes {}
  foreach iterm $lost {
    lappend lost_boxes {*}[trim_pin_boxes $iterm]
  }

  # Graph of the segments and vias; patches follow the element at their point
  set graph {}
  set patches {}
  foreach element $elements {
    if {[lindex $element 0] eq "rect"} {
      lappend patches $element
    } else {
      lappend graph $element
    }
  }
  set count [llength $graph]
  set neighbours [lrepeat $count {}]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[trim_connected [lindex $graph $i] [lindex $graph $j]]} {
        lset neighbours $i [concat [lindex $neighbours $i] $j]
        lset neighbours $j [concat [lindex $neighbours $j] $i]
      }
    }
  }
  # A remaining pin anchors the elements that touch it and joins them, since a route may enter a pin at one point
  # and leave it at another
  set anchored [lrepeat $count 0]
  foreach pin $pins {
    set touching [trim_touching $graph $pin]
    foreach i $touching {
      lset anchored $i 1
      foreach j $touching {
        if {$j != $i && $j ni [lindex $neighbours $i]} {
          lset neighbours $i [concat [lindex $neighbours $i] $j]
        }
      }
    }
  }

  # Cut back from the lost pins
  # The elements that touch a lost pin start the cut. An element goes when it touches no remaining pin and the
  # elements that it still connects to all connect to each other, so that its loss parts nothing: the end of a
  # branch, or a via that hangs from a wire running past the pin. Its neighbours are then looked at in turn, so
  # the cut runs back to the junction and leaves the rest of the wire as it was.
  set kept [lrepeat $count 1]
  set queue [trim_touching $graph $lost_boxes]
  while {[llength $queue] > 0} {
    set i [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {![lindex $kept $i] || [lindex $anchored $i]} {
      continue
    }
    set live [lmap j [lindex $neighbours $i] {expr {[lindex $kept $j] ? $j : [continue]}}]
    set parts_nothing 1
    foreach j $live {
      foreach k $live {
        if {$j < $k && $k ni [lindex $neighbours $j]} {
          set parts_nothing 0
        }
      }
    }
    if {$parts_nothing} {
      lset kept $i 0
      lappend queue {*}$live
    }
  }
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $kept $i]} {
      lappend result [lindex $graph $i]
    }
  }

  # Checks: every remaining pin touched, one connected piece, no lost pin touched
  if {[llength [$net getITerms]] > 1} {
    foreach pin $pins iterm [$net getITerms] {
      if {[llength [trim_touching $result $pin]] == 0} {
        return "pin [$iterm getName] left without a wire"
      }
    }
    set seen [dict create 0 1]
    set front [list 0]
    set indices {}
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $kept $i]} {
        lappend indices $i
      }
    }
    set front [list [lindex $indices 0]]
    set seen [dict create [lindex $indices 0] 1]
    while {[llength $front] > 0} {
      set i [lindex $front end]
      set front [lrange $front 0 end-1]
      foreach j [lindex $neighbours $i] {
        if {[lindex $kept $j] && ![dict exists $seen $j]} {
          dict set seen $j 1
          lappend front $j
        }
      }
    }
    if {[dict size $seen] != [llength $indices]} {
      return "the trimmed wire falls into pieces"
    }
  } else {
    set result {}
  }
  # A kept wire over a lost pin, on its layer or the one above, would short it or block the access of its new net
  foreach element $result {
    foreach box [trim_element_boxes $element] {
      foreach lost_box $lost_boxes {
        set above [[lindex $lost_box 0] getUpperLayer]
        if {$above ne "NULL"} {
          set above [$above getUpperLayer]
        }
        if {[trim_boxes_meet $box $lost_box] || ($above ne "NULL" && [lindex $box 0] eq $above &&
            [trim_boxes_meet $box [lreplace $lost_box 0 0 $above]])} {
          return "the trimmed wire still touches a lost pin or passes over it ([lindex $element 0] [[lindex $element 1] getName]\
            [lrange [lindex $element 2] 0 1] against [[lindex $lost_box 0] getName] [lrange $lost_box 1 end])"
        }
      }
    }
  }
  foreach patch $patches {
    lassign $patch kind layer data
    lassign $data x y
    foreach element $result {
      lassign $element kind_e layer_e data_e
      if {($kind_e eq "via" && $layer in [trim_layers $element] && [lrange $data_e 0 1] eq [list $x $y]) ||
          ($kind_e eq "segment" && $layer eq $layer_e && [trim_on_segment $x $y $data_e])} {
        lappend result $patch
        break
      }
    }
  }

  # Write the trimmed wire, one path per element
  odb::dbWire_destroy [$net getWire]
  if {[llength $result] == 0} {
    return ""
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach element $result {
    lassign $element kind layer data
    $encoder newPath $layer ROUTED
    if {$kind eq "segment"} {
      lassign $data xa ya xb yb
      $encoder addPoint $xa $ya
      $encoder addPoint $xb $yb
    } elseif {$kind eq "via"} {
      lassign $data x y via
      $encoder addPoint $x $y
      if {[string match *dbTechVia* $via]} {
        $encoder addTechVia $via
      } else {
        $encoder addVia $via
      }
    } else {
      lassign $data x y dx0 dy0 dx1 dy1
      $encoder addPoint $x $y
      $encoder addRect $dx0 $dy0 $dx1 $dy1
    }
  }
  $encoder end
  return ""
}
