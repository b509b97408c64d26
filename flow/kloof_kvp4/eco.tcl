# Kloof-KVP four-lane derivative: timing ECO settings
#
# The ECO repairs setup first and hold after. Hold repair then keeps the
# setup margin, so that a hold buffer on a path that lands on a setup
# endpoint never takes that endpoint below it.
set eco_hold_options [list -setup_margin $::env(ECO_SETUP_MARGIN)]
