# model: lifecycle
# expect: the hold test matches the accepted bytes
# The accepted position resets to the first byte of the queue.
s/^\(  ACCEPTED_BEFORE_START *\): true;/\1: false;/
