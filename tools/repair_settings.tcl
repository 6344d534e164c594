# Repair settings kept in the database

# Cure no net against its neighbours' crosstalk, which no limit of this block
# asks for. At the top, the router's repair after global routing put 14,801
# buffers on 13,479 nets into and over the partitions for it.
set_signoff_parts -noise_cures 0
