# Every instance of a stage's database with its master, one a line, for the reports that tell which stage
# put a cell in (flow/reports/repair_buffers.py).
read_db $::env(CELLS_DB)
set file [open $::env(CELLS_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
