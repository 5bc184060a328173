# reads the kit's technology and standard-cell LEF and one case's DEF, and prints the placement check's result
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_def $::env(CASE_DEF)
puts "RESULT [catch {check_placement -verbose} why] $why"
