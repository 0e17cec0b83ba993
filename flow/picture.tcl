# Picture of a placed layout, from its DEF

set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_INPUT)
save_image -resolution 0.05 $::env(FLOW_OUTPUT)
