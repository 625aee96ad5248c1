# Picture of a placed or routed level

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
read_def $::env(INPUT_DEF)

# Highlights need the viewer, so the drawing runs inside an offscreen one.
proc draw {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Highlight selected" visible true

  # one colour for each instance name prefix of PICTURE_GROUPS, in order
  set colour 0
  foreach prefix $::env(PICTURE_GROUPS) {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
        gui::highlight_inst [$inst getName] $colour
      }
    }
    incr colour
  }

  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
  gui::hide
}
gui::show draw false
