# ROUTING AND ECO HOOK
# Settings that only the layout tool has, sourced by the routing and ECO stages.
ROUTE_HOOK := tools/route_hook.tcl
export ROUTE_HOOK
