# Area picture

# Read the database
read_db $::env(PICTURE_ODB)

# Check the area
if {[llength $::env(PICTURE_AREA)] != 4} {
  error "PICTURE_AREA needs four numbers: x0 y0 x1 y1 in um"
}

# Save the layout view of the area
save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  error "no picture written to $::env(PICTURE_PNG)"
}
puts "Picture: $::env(PICTURE_PNG)"
exit
