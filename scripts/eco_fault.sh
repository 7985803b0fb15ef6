#!/bin/sh
# Plants a deliberate fault of the saturation ECO in the patched copy of the sources.
# The patch names paths under build/, which is a link that patch does not follow.
set -e
patch -s -d build/eco/saturation/src -p5 < "eco/saturation/faults/$1.patch"
