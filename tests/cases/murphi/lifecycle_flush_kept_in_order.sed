# model: lifecycle
# expect: deadlock
# A close waits behind the flush of its own queue instead of taking it over.
s/^\(  CLOSE_ABSORBS_FLUSH *\): true;/\1: false;/
