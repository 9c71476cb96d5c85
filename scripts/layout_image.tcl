# Layout picture for the README, from the database named by IMAGE_DB
read_db $::env(IMAGE_DB)
save_image -resolution 3.0 $::env(IMAGE_PNG)
