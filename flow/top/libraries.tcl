read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MEMBER_LEF)

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MEMBER_LIB)
