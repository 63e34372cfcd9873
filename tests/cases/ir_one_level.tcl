# expect: VSS
# A rail that only one level reports cannot be summed.
dict unset top VSS
