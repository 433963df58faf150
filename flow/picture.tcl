set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
read_def $::env(DEF_FILE)

# PLACED CELLS AND MACROS
# Rails and straps would cover the cells, so no layer is drawn.
save_image -width 1600 -display_option {Layers/* false} $::env(IMAGE_FILE)

# SMALL COPY FOR THE RUN RECORDS
save_image -width 800 -display_option {Layers/* false} [file rootname $::env(IMAGE_FILE)]_small.png
