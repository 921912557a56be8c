# Partition ECO

# The partition has no ECO. A change asked for after the design is frozen goes here as edits on the
# routed database, run by the finishing stage before fill.
