# Layout picture for the records

# Draw the routed layout about 1,000 pixels wide without the supply nets
# JPEG keeps the picture near 250 kB, where the dense routing made a PNG of the same size over 1.2 MB.
read_db $::env(ODB)
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUT)
if {![file exists $::env(OUT)] || [file size $::env(OUT)] == 0} {
  puts "layout_picture: $::env(OUT) was not written"
  exit 1
}
puts "layout_picture: wrote $::env(OUT), [file size $::env(OUT)] bytes"
