foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(FINAL_DEF)
save_image -resolution 0.5 $::env(PICTURE)
