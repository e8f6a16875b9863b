# model: lifecycle
# expect: the hold test matches the accepted bytes
# Positions compare as plain numbers, without the sequence wrap.
s/^\(  WRAPPING_COMPARE *\): true;/\1: false;/
