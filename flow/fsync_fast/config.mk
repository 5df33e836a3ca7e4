# Layout flow settings of the configuration fsync_fast, one transform per
# cycle (16 Msym/s). It is the same module, fsync, laid out by the scripts of
# flow/fsync with the settings of flow/fsync/config.mk; only what differs is
# set here.

include flow/fsync/config.mk

# The grade's design description and synthesis folder
DESIGN_JSON = designs/fsync_fast.json
SYN_DIR = build/syn_fast
BLOCK_DIR = flow/fsync

# The grade's released outline
DIE_WIDTH = 3496.46
DIE_HEIGHT = 1748.96
