# timing views for the hand-off: the func mode without port drivers, because
# the timing model would count the clock port's driver into every arc
set port_drivers 0

source [file join [file dirname [info script]] levanzo_mvm_func.sdc]
