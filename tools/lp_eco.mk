# Router options of the metal-only stepping
# Its held routing may add no cell, so laypnr's detailed route cures antenna
# violations with metal bridges alone. The option sits apart from tools.mk,
# which every synthesis stamp sums, so that it sets no layout rebuilding.
HELD_ROUTE_OPTIONS = -bridge_antennas
