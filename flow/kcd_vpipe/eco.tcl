# eco edits go into the tag_write_enable region and the half-filled room above it
