source [file join [file dirname [info script]] scenes.tcl]

# SETTINGS
set_thread_count $::env(ECO_THREADS)
set kit $::env(ECO_KIT)
set out $::env(NVME_OUT)
file delete $out/figures.txt
source $::env(NVME_PATCH)

# START WITH THE UPDATED KIT
eco_read_libraries $kit/lib
read_db $::env(NVME_START)/final.odb
eco_define_scenes
source $kit/setRC.tcl
set block [ord::get_db_block]
eco_extract $kit/rcx_patterns.rules $out/start.spef
eco_write_figures $out/figures.txt "nvme start"

# PINS TO CUT
# The shapes of each pin that leaves its net, so that the net's wires and vias on them can be taken out.
set pins [open $out/cut_pins.txt w]
foreach change $nvme_changes {
  set inst [$block findInst [dict get $change instance]]
  if {$inst eq "NULL"} {
    error "no instance [dict get $change instance]"
  }
  set iterm [$inst findITerm [dict get $change pin]]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne [dict get $change old_net]} {
    error "[dict get $change instance]/[dict get $change pin] is not on [dict get $change old_net]"
  }
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set box [$iterm getBBox]
  foreach layer [lsort -unique $layers] {
    puts $pins [list [$net getName] [$inst getName] [dict get $change pin] $layer \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $pins
