# model: lifecycle
# expect: count overflow
# A crossing packet does not count towards the limit of its new segment.
s/^\(  CROSSING_COUNTS_IN_NEW *\): true;/\1: false;/
