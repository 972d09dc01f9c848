# STAGE DIGEST
# A canonical dump of one checkpoint: the DEF that OpenROAD writes from it on one thread, reduced to its MD5, so
# that two builds can be compared stage by stage. Called by make with CHECKED_DB and STAGE set; prints one line,
# "DIGEST stage md5". The DEF is written beside the checkpoint and removed.
set db_file $::env(CHECKED_DB)
set stage $::env(STAGE)
if {![file exists $db_file]} { error "DIGEST $stage: $db_file not found" }
read_db $db_file
set def_file [file rootname $db_file].digest.def
write_def $def_file
set md5 [lindex [exec md5sum $def_file] 0]
file delete $def_file
if {![regexp {^[0-9a-f]{32}$} $md5]} { error "DIGEST $stage: md5sum gave '$md5'" }
puts "DIGEST $stage $md5"
