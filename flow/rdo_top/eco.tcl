# No change on the routed top yet.
