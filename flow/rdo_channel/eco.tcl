# No change on the routed channel yet.
