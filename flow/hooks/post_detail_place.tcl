# New buffers and resized cells have no supply connection until global_connect runs again.
global_connect
