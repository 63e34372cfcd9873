# expect: layout
# The sign-off run read a DEF of another layout than the one handed off.
set listed [string repeat 0 64]
