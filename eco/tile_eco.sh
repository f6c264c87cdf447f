#!/bin/sh
# Patch and route in sessions of their own. The patch stage places the new cells and routes the tile
# globally; the route stage routes every net in detail.
set -e
env ECO_PATCH="$BUILD_DIR/patch.json" openroad -no_init -no_splash -exit -threads "$THREADS" eco/tile_patch.tcl
openroad -no_init -no_splash -exit -threads "$THREADS" eco/tile_route.tcl
