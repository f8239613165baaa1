proc fail {message} {
  puts stderr "layout_picture: $message"
  exit 1
}

foreach name {LAYOUT PICTURE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set (LAYOUT=level.odb PICTURE=level.png openroad -no_splash -exit layout_picture.tcl)"
  }
}
set layout $::env(LAYOUT)
set picture $::env(PICTURE)
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
if {![file isfile $layout]} {
  fail "$layout is missing"
}
if {[file extension $layout] ne ".odb"} {
  fail "$layout is not an OpenROAD database (.odb)"
}
if {[file extension $picture] ne ".png"} {
  fail "$picture must end in .png"
}
if {[auto_execok magick] eq ""} {
  fail "ImageMagick (magick) is not installed"
}
if {![ord::openroad_gui_compiled]} {
  fail "this OpenROAD has no GUI, so it cannot draw"
}

# layout
read_db $layout
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$layout holds no design"
}
set instances [llength [$block getInsts]]
set die [$block getDieArea]
if {$instances == 0 || [$die dx] == 0 || [$die dy] == 0} {
  fail "$layout is empty ($instances instances)"
}

# The rails of the two lowest metals fill every row at this scale and hide the cells and the
# routing above them, so those layers and the cut between them are left out.
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] == 1} {
    lappend hidden [$layer getName] [[$layer getUpperLayer] getName]
  }
  if {[$layer getRoutingLevel] == 2} {
    lappend hidden [$layer getName]
  }
}

# Macros are selected, so their outlines are drawn over the routing of the top.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}

# drawing
file mkdir [file dirname $picture]
file delete -force $picture
set ::env(QT_QPA_PLATFORM) offscreen
gui::show {
  gui::fit
  gui::set_display_controls "Shape Types/Pin Names" visible false
  foreach layer $hidden {
    gui::set_display_controls "Layers/$layer" visible false
  }
  foreach name $macros {
    gui::selection_add_inst $name
  }
  save_image -width $width $picture
} false
if {![file isfile $picture] || [file size $picture] < 20000} {
  fail "$picture was not drawn"
}

# The renderer blends layers into some 300,000 colours. A palette of 64 keeps the picture
# under 1 MB and looks the same.
if {[catch {exec magick $picture -strip -alpha off +dither -colors 64 PNG8:$picture} message]} {
  file delete -force $picture
  fail "ImageMagick failed: $message"
}
set colours [exec magick identify -format %k $picture]
if {[file size $picture] < 20000 || $colours < 8} {
  fail "$picture is blank ($colours colours, [file size $picture] bytes)"
}
puts "layout_picture: $picture [exec magick identify -format {%w x %h} $picture],\
  $instances instances, [llength $macros] macros, [file size $picture] bytes"
