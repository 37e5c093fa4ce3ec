#!/bin/sh
# OpenROAD with address-space randomisation off, for every flow stage and view.
#
# Some OpenROAD steps walk sets ordered by object address. With randomised addresses, two
# runs of the tree stage on the same placed database inserted the same hold buffers in a
# different order, so nets got other names, and the detailed route, the extraction and
# the hand-off views then differed from run to run by up to 0.8 ps. With a fixed address
# space, repeated runs of that stage wrote identical databases.
exec setarch "$(uname -m)" -R openroad "$@"
