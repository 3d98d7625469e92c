# Pictures of the placed layout, for the documents
#
# The images in doc/images come from this script on the run that the
# document names (make -f flow/flow.mk layout-images). It reads the placed
# DEF, since the router's database does not load here.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/block.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set images $::env(IMAGES)
set view [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $design}]

# An image at the default resolution is too large to write, so each one is
# given its width. Cells narrower than about a pixel are not drawn, so the
# placed view needs some 2.7 um a pixel.
set width 640

# placed cells and macros, without wires
save_image -width 960 -display_option {{Nets/*} false} $images/${view}_placed.png

# placement density
# The heat map is filled by the first picture that asks for it, so a first
# copy goes to a scratch file.
set density_view {}
foreach control {{Layers/*} {Nets/*} {Instances/*}} {
  lappend density_view -display_option [list $control false]
}
lappend density_view -display_option {{Heat Maps/Placement Density} true}
set scratch [file join [file dirname $::env(LAYOUT_DEF)] density_scratch.png]
save_image -width $width {*}$density_view $scratch
file delete $scratch
save_image -width $width {*}$density_view $images/${view}_density.png

exit
