# Picture of one area of a database as OpenROAD's layout view draws it (pins, cells, wires)
#
# Needs the GUI module, offscreen: QT_QPA_PLATFORM=offscreen openroad -gui
# PICTURE_ODB: the database; PICTURE_AREA: "x0 y0 x1 y1" in um; PICTURE_WIDTH: pixels;
# PICTURE_PNG: the picture

read_db $::env(PICTURE_ODB)
if {[llength $::env(PICTURE_AREA)] != 4} {
  error "PICTURE_AREA needs four numbers: x0 y0 x1 y1 in um"
}
save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  error "no picture written to $::env(PICTURE_PNG)"
}
puts "Picture: $::env(PICTURE_PNG)"
exit
