# metal-only change: the release's final database, rewired by the change's list

read_db $::env(METAL_START_ODB)
set block [ord::get_db_block]

proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  return $inst
}

proc net_name {net} {
  if {$net eq "NULL"} {
    return "-"
  }
  return [$net getName]
}

set changed [dict create]
set rows 0
set file [open $::env(METAL_LIST)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 4} {
    error "metal: unparsed line: $line"
  }
  lassign $line name pin before after
  set inst [find_instance $block $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: $name has no pin $pin"
  }
  set current [net_name [$iterm getNet]]
  if {$current ne $before} {
    error "metal: $name/$pin is on $current, the list says $before"
  }
  incr rows
  if {$after eq $before} {
    continue
  }

  # the spares and their ties are kept from the repairs as dont_touch
  $inst setDoNotTouch 0
  if {$current ne "-"} {
    dict set changed $current 1
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  if {$after ne "-"} {
    set net [$block findNet $after]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $after]
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set changed $after 1
  }
}
close $file
puts "metal: $rows listed pins, [dict size $changed] nets changed"

# the changed nets lose their wiring and are routed again in a scratch session
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getSWires] ne ""} {
    error "metal: $name carries special wiring"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1 || [llength [$net getITerms]] < 2} {
    error "metal: $name has $drivers drivers and [llength [$net getITerms]] pins"
  }
}

set out [open $::env(METAL_CHANGED_NETS) w]
puts $out [join [lsort [dict keys $changed]] "\n"]
close $out

write_def $::env(METAL_PATCHED_DEF)
