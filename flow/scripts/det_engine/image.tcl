# ---------------------------------------------------------------------------
# image.tcl : placed engine as DEF for its picture
# ---------------------------------------------------------------------------

source $::env(ENGINE_SETTINGS)
read_lef $engine_platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $engine_thresholds {
  read_lef $engine_platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

read_db $::env(ENGINE_BUILD)/place.odb
write_def $::env(ENGINE_VIEWS)/det_engine_place.def
