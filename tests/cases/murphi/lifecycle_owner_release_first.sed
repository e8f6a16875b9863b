# model: lifecycle
# expect: a free segment has no owner, packet or write
# The owner release goes ahead of the descriptor of the last packet.
s/^\(  OWNER_AFTER_DESCRIPTOR *\): true;/\1: false;/
