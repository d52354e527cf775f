# every clock net of a DEF, the trunk included, left without its routing
/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets && /^ *- / { clock = 0 }
nets && /\+ USE CLOCK/ { clock = 1 }
nets && clock && /^ *(\+ ROUTED|NEW) / {
  if ($0 ~ /;[ \t]*$/) {
    print "      ;"
  }
  next
}
{ print }
