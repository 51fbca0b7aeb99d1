# Columns centred in the whole band under a ring node patch 24 um tall, so
# that the middle lanes' columns run into the patch.
set slice_centre band
set ring_patch_height 24.0
