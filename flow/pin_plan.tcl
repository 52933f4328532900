# Writes each port's pin shape from a level's pins stage, one line a pin, for a neighbour that
# lines its own pins up with them: name, layer, and the box in microns.
set design $::env(DESIGN)
read_db build/$design/pins.odb
set block [ord::get_db_block]
set plan [open build/$design/pin_plan.txt w]
set die [$block getDieArea]
puts $plan [format "die - 0 0 %.3f %.3f" [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $plan [format "%s %s %.3f %.3f %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}
close $plan
