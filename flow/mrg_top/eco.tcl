# Top ECO

# The top has no ECO. A change asked for once the design is frozen is written here as edits on
# the routed database, which the finishing stage applies before fill.
