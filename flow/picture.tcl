read_db $::env(BUILD_DIR)/7_final.odb
save_image -resolution 0.3 $::env(IMAGE)
