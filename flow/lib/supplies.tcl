# cells added since the grid was built join their supplies
global_connect
