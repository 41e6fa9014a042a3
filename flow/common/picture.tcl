# Layout picture of a database
read_db $::env(PICTURE_DB)
save_image -width 800 $::env(PICTURE_FILE)
