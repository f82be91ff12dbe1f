# Placement repair adds buffers after the grid's global_connect, and their supply pins stay on
# no net until a later stage. They are joined here, so that the placed database is complete.
global_connect
