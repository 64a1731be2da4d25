# PICTURE
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The view settings exist only in the graphical session, so the picture is drawn inside one. Supply
# nets are hidden, since the rails would cover the cells.
set view [join [list \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Misc/Instances/*" visible false} \
  {gui::fit} \
  [list save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)]] "\n"]
gui::show $view false
