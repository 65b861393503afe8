# routability of the placed partition, judged on a copy by laypnr's own check
set routable [check_routability -report_file $::report.congestion.rpt]
set figures [open $::report.figures a]
puts $figures "routable $routable"
close $figures
