# PRE_GLOBAL_ROUTE_TCL of the top: pin access in one thread
#
# The global route stage starts with the router's pin access step. At eight threads, the
# database's lists of the pins that share an access point come out in the order in which the
# threads finish, so two runs from one tree database wrote different 5_1_grt databases (the
# access points, the route guides and the DEF were equal, and so was every later stage). In
# one thread the lists come out in one order, and the stage repeats. The rest of the stage
# keeps the pinned thread count.
#
# ORFS sources this file inside a procedure and calls pin_access next, so the command is
# wrapped here, once per session.
if { [info commands ::hdr_pin_access_threaded] eq "" } {
  rename ::pin_access ::hdr_pin_access_threaded
  proc ::pin_access { args } {
    set threads [ord::thread_count]
    set_thread_count 1
    puts "grt: pin access in 1 thread, then $threads again"
    catch { ::hdr_pin_access_threaded {*}$args } message options
    set_thread_count $threads
    return -options $options $message
  }
}
