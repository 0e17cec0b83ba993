# Small picture of a routed layout, from its DEF, for the run records

set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_INPUT)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(FLOW_OUTPUT)
