# Layout picture

# Read the placed DEF named by PICTURE_DEF
source flow/sfe/setup.tcl
read_lefs
read_def $::env(PICTURE_DEF)

save_image -width 1600 $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
