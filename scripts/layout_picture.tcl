# Salon-ITU layout picture

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/final.odb"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "doc/salon_itu_place.png"}]
puts "picture: drawing $db_file into $picture"
read_db $db_file

# Draw large without the power grid, because the viewer leaves out cells
# under a pixel wide, then shrink to a small file
set ::env(QT_QPA_PLATFORM) offscreen
set large [file rootname $picture]_large.png
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $large
foreach width {800 640 480} {
  exec convert $large -resize ${width}x -colors 32 $picture
  if {[file size $picture] < 200000} {
    break
  }
}
file delete $large
puts "picture: [file size $picture] bytes"
