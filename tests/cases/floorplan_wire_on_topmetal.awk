# The first Metal4 segment of a signal net is moved to TopMetal1
/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets && !done && / NEW Metal4 / { sub(/ NEW Metal4 /, " NEW TopMetal1 "); done = 1 }
{ print }
