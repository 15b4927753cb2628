# Picture of the ECO's cells and nets in the final database: new cells filled,
# new nets in yellow, the nets routed again in cyan, fill hidden
# openroad -no_init -gui -exit, with QT_QPA_PLATFORM=offscreen and
# ECO_DB, ECO_CHANGES (eco_changes.txt of the ECO stage) and ECO_PICTURE set
read_db $::env(ECO_DB)
set block [ord::get_db_block]
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Pin Names" visible false

set stream [open $::env(ECO_CHANGES)]
set cells {}
set nets {}
foreach line [split [read $stream] \n] {
  lassign $line kind name
  if {$kind eq "cell"} {
    lappend cells $name
  } elseif {$kind eq "net"} {
    lappend nets $name
  }
}
close $stream
if {$cells eq ""} {
  error "no ECO cell in $::env(ECO_CHANGES)"
}

set new_nets {}
foreach name $cells {
  set inst [$block findInst $name]
  gui::highlight_inst $name 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend new_nets [[$iterm getNet] getName]
    }
  }
}
foreach name $nets {
  gui::highlight_net $name [expr {$name in $new_nets ? 1 : 2}]
}

# A window of 130 x 65 um around the new cells
set dbu [$block getDbUnitsPerMicron]
set x 0
set y 0
foreach name $cells {
  set box [[$block findInst $name] getBBox]
  set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $cells]}]
  set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $cells]}]
}
save_image -area [list [expr {$x - 65}] [expr {$y - 32.5}] [expr {$x + 65}] [expr {$y + 32.5}]] -width 1200 $::env(ECO_PICTURE)
puts "ECO picture: [llength $cells] cells and [llength $nets] nets around ([format %.1f $x] [format %.1f $y]) in $::env(ECO_PICTURE)"
