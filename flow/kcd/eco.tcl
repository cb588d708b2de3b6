# the top takes the eco pipeline's views and has no edit of its own
