# cells added since the grid was built take their supplies here
global_connect
