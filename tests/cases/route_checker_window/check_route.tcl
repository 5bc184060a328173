# reads the kit's technology and standard-cell LEF and the window's DEF, runs the router's design-rule
# check over one area (x0 y0 x1 y1 in database units) and prints the count of markers that lie in the
# two nets' via stacks of M3, where the metal of each net is one rectangle
foreach vt {R L SL} {
    lappend lefs $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(CASE_DEF)
drt::check_drc -box $::env(CASE_BOX) -output_file $::env(CASE_REPORT) -marker_name window
set channel [open $::env(CASE_REPORT)]
set text [read $channel]
close $channel
set all [regexp -all -line {^\s*violation type:} $text]
set stacks 0
foreach {- net} [regexp -all -inline -line {srcs: net:(net198609|net198611)\s*$} $text] {
    incr stacks
}
puts "RESULT markers $all in_stacks $stacks"
