# Hand-off SDC that reads the sign-off helper
# Insert the helper's source line after the header, where the project's own SDCs read it.
!done && !/^#/ {
    print "source /opt/signoff/sdc.tcl"
    done = 1
}
{ print }
