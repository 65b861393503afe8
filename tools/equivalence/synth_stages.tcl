# the flow's own synthesis script, with the inner stages written beside it
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::env(EQ_STAGES)
}
source $::env(EQ_SYNTH_SCRIPT)
