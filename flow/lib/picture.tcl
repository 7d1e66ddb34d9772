foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def -continue_on_errors $::env(PICTURE_DEF)
save_image -width 1600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(PICTURE_FILE)

# congestion by the open global router, as a second opinion before detailed routing
if {[info exists ::env(PICTURE_ROUTE_TCL)]} {
    source $::env(PICTURE_ROUTE_TCL)
    global_route -allow_congestion
    save_image -width 1600 -display_option {{Heat Maps/Routing Congestion} true} \
        -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
        [file rootname $::env(PICTURE_FILE)]_congestion.png
}
