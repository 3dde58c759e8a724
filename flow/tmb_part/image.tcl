# Layout picture of a stage

# Write the stage as DEF
set stage $::env(PART_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set def $::env(OBJECTS_DIR)/$stage.def
write_def $def

# Draw it with KLayout
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set image $::env(WORK_HOME)/tmb_part_$::env(FLOW_VARIANT)_$stage.png
puts "image: klayout $image"
exec klayout -zz -rd def_file=$def -rd lefs=$lefs -rd out=$image -rd width=$::env(PART_IMAGE_WIDTH) \
  -rd layers=$::env(PART_IMAGE_LAYERS) -r $::env(PROJECT_ROOT)/scripts/layout_image.py >@ stdout
