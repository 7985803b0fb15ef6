#!/bin/sh
# Plants one of the deliberate faults of tests/faults in the sources of the copy that sign-off
# makes for a fault run. A fault is a test of the testbench, never a change to build.
set -e
patch -s -p1 < "tests/faults/$1.patch"
