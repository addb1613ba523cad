# The viewer's session stays open after an error, so every error ends it.
if {[catch {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)

  # HIGHLIGHTS
  # The forwarded clock's wires from the gate to the pin, and its cells.
  foreach pattern $::env(PICTURE_NETS) {
    select -type Net -name $pattern -highlight 0
  }
  foreach pattern $::env(PICTURE_CELLS) {
    select -type Inst -name $pattern -highlight 1
  }

  # VIEW
  # Supply, other signal wires and fill off, around the branch only.
  save_image -width 1200 -area $::env(PICTURE_AREA) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE)
} message]} {
  puts "ERROR $message"
  exit 1
}
exit
