read_db $::env(FINAL_DB)

file mkdir $::env(GDS_DIR)
write_def $::env(GDS_DIR)/hxe.def
