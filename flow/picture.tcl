# Layout picture of a placed or routed level

set platform $::env(PLATFORM_DIR)

# Read the technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# Draw the whole die
# Hide the bump grid layers so the signal routing shows
set options {}
foreach layer {M8 M9 V7 V8 Pad} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
