# Hooks of the top's clock tree that use the router's own options

# Trees are built without waiting for later ones to spare hold buffers.
proc clock_tree_options {} {
    return {-no_tree_balance}
}
