# model: refcnt
# expect: count differs from the operations applied
# Count bank with the one bypass of the plan, from the stage being written.
s/^\(  FORWARD_LAST_WRITE *\): true;/\1: false;/
